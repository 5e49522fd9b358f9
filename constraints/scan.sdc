# Scan test pins

set tck [at_mean_arrival TCK]

# As in tap.sdc, the earliest inputs count from the TCK pin's edge, the rest
# from the mean clock arrival.

# Take the other board inputs 20 ns after the TCK edge
# The tester drives scan data, scan_en and the resets from TCK.
set_input_delay {*}$tck -max 20.0 [get_ports {spi_cs_n spi_mosi rst_n up_vbus local_pwr jtag_trst_n scan_en port_oc_n[*]}]
set_input_delay -clock TCK -min 0.0 [get_ports {spi_cs_n spi_mosi rst_n up_vbus local_pwr jtag_trst_n scan_en port_oc_n[*]}]

# Have the other board outputs valid 25 ns after the TCK edge
set_output_delay {*}$tck -max 25.0 [get_ports {spi_miso irq_n suspend port_pwr_en[*]}]
set_output_delay {*}$tck -min 0.0 [get_ports {spi_miso irq_n suspend port_pwr_en[*]}]

# Give the EXTEST drive two more TCK periods
# The update stages change on the falling edge in Update-DR. The controller
# must then pass Select-DR-Scan before Capture-DR, so a pin driven in EXTEST
# is first sampled on the rising edge that ends Capture-DR, three rising
# edges after that fall. Only the update stages and the instruction's EXTEST
# flag launch on the falling edge.
set_multicycle_path -setup 3 -fall_from [get_clocks TCK] -to [get_ports {spi_miso irq_n suspend port_pwr_en[*]}]
set_multicycle_path -hold 2 -fall_from [get_clocks TCK] -to [get_ports {spi_miso irq_n suspend port_pwr_en[*]}]
