# The three clocks and nothing else, so the board pins are unconstrained
# Expect: FAIL [0-9]* unconstrained endpoints
create_clock -name PCLK -period 8.0 [get_ports refclk]
create_clock -name SCK -period 40.0 [get_ports spi_sck]
create_clock -name TCK -period 50.0 [get_ports jtag_tck]
