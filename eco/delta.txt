# Delta logic of the read data, eco/rdata_delta.sv, bound to the die
# Each line gives the direction, the module's port bit, a register and its
# pin. An input on a D pin reads the net that drove that pin on the start
# die, and an output drives the pin. In the one-hot code that synthesis
# gives the bus sequencer, bus[3] is its register state, bus[2] the
# mailbox state and bus[4] the drain state.
input bus_reg u_core.u_regs.bus[3]_reg Q
input bus_mbox u_core.u_regs.bus[2]_reg Q
input bus_drain u_core.u_regs.bus[4]_reg Q
input mb_ack u_core.u_hubep.mb_ack_reg Q
input addr[2] u_core.u_spi.u_bridge.addr[2]_reg Q
input addr[3] u_core.u_spi.u_bridge.addr[3]_reg Q
input addr[4] u_core.u_spi.u_bridge.addr[4]_reg Q
input addr[5] u_core.u_spi.u_bridge.addr[5]_reg Q
input addr[6] u_core.u_spi.u_bridge.addr[6]_reg Q
input addr[7] u_core.u_spi.u_bridge.addr[7]_reg Q
input addr[8] u_core.u_spi.u_bridge.addr[8]_reg Q
input addr[9] u_core.u_spi.u_bridge.addr[9]_reg Q
input addr[10] u_core.u_spi.u_bridge.addr[10]_reg Q
input addr[11] u_core.u_spi.u_bridge.addr[11]_reg Q
input addr[12] u_core.u_spi.u_bridge.addr[12]_reg Q
input addr[13] u_core.u_spi.u_bridge.addr[13]_reg Q
input addr[14] u_core.u_spi.u_bridge.addr[14]_reg Q
input addr[15] u_core.u_spi.u_bridge.addr[15]_reg Q
input oc_filter_q[0] u_core.u_regs.oc_filter[0]_reg Q
input oc_filter_q[1] u_core.u_regs.oc_filter[1]_reg Q
input oc_filter_q[2] u_core.u_regs.oc_filter[2]_reg Q
input oc_filter_q[3] u_core.u_regs.oc_filter[3]_reg Q
input oc_filter_q[4] u_core.u_regs.oc_filter[4]_reg Q
input oc_filter_q[5] u_core.u_regs.oc_filter[5]_reg Q
input oc_filter_q[6] u_core.u_regs.oc_filter[6]_reg Q
input oc_filter_q[7] u_core.u_regs.oc_filter[7]_reg Q
input old_d[0] u_core.u_regs.rdata[0]_reg D
input old_d[1] u_core.u_regs.rdata[1]_reg D
input old_d[2] u_core.u_regs.rdata[2]_reg D
input old_d[3] u_core.u_regs.rdata[3]_reg D
input old_d[4] u_core.u_regs.rdata[4]_reg D
input old_d[5] u_core.u_regs.rdata[5]_reg D
input old_d[6] u_core.u_regs.rdata[6]_reg D
input old_d[7] u_core.u_regs.rdata[7]_reg D
output new_d[0] u_core.u_regs.rdata[0]_reg D
output new_d[1] u_core.u_regs.rdata[1]_reg D
output new_d[2] u_core.u_regs.rdata[2]_reg D
output new_d[3] u_core.u_regs.rdata[3]_reg D
output new_d[4] u_core.u_regs.rdata[4]_reg D
output new_d[5] u_core.u_regs.rdata[5]_reg D
output new_d[6] u_core.u_regs.rdata[6]_reg D
output new_d[7] u_core.u_regs.rdata[7]_reg D
