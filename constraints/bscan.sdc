# Boundary scan in application

# Leave the boundary-scan capture of the SPI inputs to the shift mode
# These pins carry SCK budgets here, which mean nothing to the TCK register
# that samples them. In shift the tester drives them against TCK, and the
# same pad-to-register path is timed there with the TAP's budget.
set_false_path -from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks TCK]

# Leave the EXTEST drive of spi_miso to the shift mode
# Its SCK budget means nothing to the TCK update stage that drives it in
# EXTEST. The same path is timed against TCK in shift.
set_false_path -from [get_clocks TCK] -to [get_ports spi_miso]
