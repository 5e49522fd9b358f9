# Functional mode without the test clock
# Expect: ERROR func slow: clock TCK is not defined
create_clock -name PCLK -period 8.0 [get_ports refclk]
create_clock -name SCK -period 40.0 [get_ports spi_sck]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
