# Feed the third flop of chain 3 from the first, so that the second drops
# out and the chain is one flop shorter than its report says
# Expect: ERROR chain 3: the pattern comes out after 2633 cycles, 1 early for a chain of 2634 flops
# Expect: SCAN FAIL: 1 of 4 chains broken
/ \\u_core\.u_route\.s_next\[54\]_reg /,/;/ s/\.SCD([^)]*)/.SCD(\\u_core.u_route.s_next[51] )/
