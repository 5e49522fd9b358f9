# Three scan chains
# Expect: FAIL chain count
set scan_chains 3
