# Functional mode with the test clock on a data pin
# Expect: ERROR func slow: clock TCK reaches no register
create_clock -name PCLK -period 8.0 [get_ports refclk]
create_clock -name SCK -period 40.0 [get_ports spi_sck]
create_clock -name TCK -period 50.0 [get_ports spi_mosi]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
