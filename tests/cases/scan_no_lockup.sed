# Put a buffer in place of the lockup latch of chain 2
# The zero-delay simulation shifts through a buffer just as well, so only the
# count of lockup latches against the chain report finds it.
# Expect: SCAN FAIL: chain 2 has 0 lockup latches
/ u_scan_lockup_2_0 /,/;/ {
  s/sg13g2_dllrq_1/sg13g2_buf_1/
  s/\.D(/.A(/
  s/\.Q(/.X(/
  /\.GATE_N(\|\.RESET_B(/d
}
