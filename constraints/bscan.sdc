# Boundary scan in application

# Bound the boundary-scan capture of the SPI inputs as a crossing
# SAMPLE takes these pins as a snapshot on TCK, so the path is an SCK to TCK
# crossing and keeps the 8 ns bound of every crossing. The bound counts the
# pins' 16 ns SCK input budget, so these two paths cannot meet it; sign-off
# reports them, and shift times the same pad-to-register paths against TCK.
set_max_delay 8 -ignore_clock_latency -from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks TCK]
set_false_path -hold -from [get_ports {spi_mosi spi_cs_n}] -to [get_clocks TCK]

# Leave the EXTEST drive of spi_miso to the shift mode
# Its SCK budget means nothing to the TCK update stage that drives it in
# EXTEST. The same path is timed against TCK in shift.
set_false_path -from [get_clocks TCK] -to [get_ports spi_miso]
