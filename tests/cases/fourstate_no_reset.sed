# Tie high the reset of the port power register behind port_pwr_en[2]
# Expect: port_pwr_en[3:2] is 0x
/\\u_core\.u_regs\.port_power\[2\]_reg /,/RESET_B/ s/\.RESET_B([^)]*)/.RESET_B(1'b1)/
