# Registers whose next state the over-current filter changes; the new
# registers are found as those that the start database lacks
u_core.u_regs.oc_latched[*]_reg
u_core.u_regs.port_pwr_en[*]_reg
u_core.u_regs.port_enable[*]_reg
u_core.u_regs.irq_status[7]_reg
u_core.u_regs.rdata[0]_reg
u_core.u_regs.rdata[1]_reg
u_core.u_regs.rdata[2]_reg
u_core.u_regs.rdata[3]_reg
u_core.u_regs.rdata[4]_reg
u_core.u_regs.rdata[5]_reg
u_core.u_regs.rdata[6]_reg
u_core.u_regs.rdata[7]_reg
