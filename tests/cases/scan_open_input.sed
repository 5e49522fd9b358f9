# Leave the scan input of the first flop of chain 0 open, so that the chain
# shifts unknown bits
# Expect: ERROR chain 0: port_pwr_en[0] is unknown from bit 0
# Expect: SCAN FAIL: 1 of 4 chains broken
/ \\u_core\.g_link\[1\]\.u_link\.u_rx\.pcrc\[24\]_reg /,/;/ s/\.SCD([^)]*)/.SCD()/
