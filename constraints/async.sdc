# Asynchronous board pins

set async_inputs [get_ports {rst_n up_vbus local_pwr port_oc_n[*] jtag_trst_n}]
set async_outputs [get_ports {irq_n suspend port_pwr_en[*]}]

# Relate each pin to the clock of the logic behind it
# This only gives the timer a clocked path to check. The bounds below take
# the place of the clock period on every one of these paths.
set_input_delay -clock PCLK 0.0 [get_ports {rst_n up_vbus local_pwr port_oc_n[*]}]
set_input_delay -clock TCK 0.0 [get_ports jtag_trst_n]
set_output_delay -clock PCLK 0.0 $async_outputs

# Bound the asynchronous inputs to one PCLK period
# They have no clock on the board. Each enters through a synchronizer or
# as an asynchronous reset, so only the delay to the first stage matters.
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

# Bound the asynchronous outputs to one PCLK period
# The board reads them with no clock. EXTEST also drives them from the
# boundary-scan register, and the same bound covers that path.
set_max_delay 8.0 -ignore_clock_latency -to $async_outputs
set_false_path -hold -to $async_outputs
