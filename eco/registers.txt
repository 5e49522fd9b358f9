# Registers whose next state the ECO changes; the new
# registers are found as those that the start database lacks
u_core.u_regs.oc_latched[*]_reg
u_core.u_regs.port_pwr_en[*]_reg
u_core.u_regs.port_enable[*]_reg
u_core.u_regs.irq_status[7]_reg

# Memory test engines: A_BIST_EN now falls at the first clock edge that
# sees the reset, so the register loses its asynchronous reset
u_core.u_mbist.u_group*.bist_en_reg reset

# The read data registers rdata[7:0] keep their start cones and take the
# delta logic that eco/delta.txt binds
