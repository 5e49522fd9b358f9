# Hold the test-mode multiplexer of chain 1 on its functional input, so that
# port_pwr_en[1] no longer shows the chain
# Expect: ERROR chain 1: port_pwr_en[1] does not carry the pattern
# Expect: SCAN FAIL: 1 of 4 chains broken
/u_scan_out_mux_1 /,/;/ s/\.S(test_mode_c)/.S(1'b0)/
