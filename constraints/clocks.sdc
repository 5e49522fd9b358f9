# Clocks

# Create the board clocks at their pads
create_clock -name PCLK -period 8.0 [get_ports refclk]
create_clock -name SCK -period 40.0 [get_ports spi_sck]
create_clock -name TCK -period 50.0 [get_ports jtag_tck]

# Leave margin for jitter
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Propagate once the tree is built
# PCLK then carries the PHY's refclk to pclk delay and the test clock mux.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
