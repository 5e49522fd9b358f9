# Clock domain crossings

# Bound every crossing between the three asynchronous clocks to one PCLK period
# Each crossing ends in a two-flop synchronizer or is data held stable and
# qualified by one, so the delay only has to stay within a cycle of the
# fastest clock and the hold check has no meaning.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks SCK]
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks SCK]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks SCK] -to [get_clocks PCLK]
set_false_path -hold -from [get_clocks SCK] -to [get_clocks PCLK]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks TCK]
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks TCK]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks TCK] -to [get_clocks PCLK]
set_false_path -hold -from [get_clocks TCK] -to [get_clocks PCLK]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks SCK] -to [get_clocks TCK]
set_false_path -hold -from [get_clocks SCK] -to [get_clocks TCK]

# Note that no path runs from TCK to SCK inside the die. EXTEST reaches
# spi_miso from TCK, and bscan.sdc and scan.sdc time that pin.
