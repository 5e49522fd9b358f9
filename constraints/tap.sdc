# Test access port

set tck [at_mean_arrival TCK]

# The budgets are against the TCK pin. The earliest input counts from the
# pin's edge, since counting it from the later mean clock arrival at the
# registers would ease hold on the inputs; the rest count from that arrival.

# Take TMS and TDI 20 ns after the TCK edge
set_input_delay {*}$tck -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock TCK -min 0.0 [get_ports {jtag_tms jtag_tdi}]

# Have TDO valid 25 ns after the TCK edge
# TDO leaves on the rising edge one whole period before the tester samples
# it, which is the ordinary single-cycle check against TCK.
set_output_delay {*}$tck -max 25.0 [get_ports jtag_tdo]
set_output_delay {*}$tck -min 0.0 [get_ports jtag_tdo]
