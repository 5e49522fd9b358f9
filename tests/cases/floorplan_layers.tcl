# Signal routing allowed up to TopMetal1
# Expect: FAIL routing layers
set max_routing_layer TopMetal1
