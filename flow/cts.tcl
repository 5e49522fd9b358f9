# Clock trees and functional timing repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_stage_corners 7_chains
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(FUNC_SDC)
set_layer_rules
set_dont_use $dont_use_cells
file delete $build_dir/reports/cts.txt

# Give the TAP a TCK branch of its own beside the two clock muxes
# The shift stage delays this branch so that in shift the TAP's flops see
# TCK when the muxed trees do.
set tck [[[$block findInst $tck_pad] findITerm p2c] getNet]
set tap_net [odb::dbNet_create $block tck_tap]
set tap_root [odb::dbInst_create $block [$db findMaster $tck_tap_buffer] u_tck_tap_root]
set pin_box [[[$block findInst $tck_pad] findITerm p2c] getBBox]
set x [$pin_box xMin]
set y [$pin_box yMin]
set core [$block getCoreArea]
$tap_root setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]
$tap_root setPlacementStatus PLACED
foreach iterm [$tck getITerms] {
  if {[$iterm isOutputSignal] || [string match *_mux.u_cell [[$iterm getInst] getName]]} {
    continue
  }
  $iterm disconnect
  $iterm connect $tap_net
}
[$tap_root findITerm A] connect $tck
[$tap_root findITerm X] connect $tap_net
puts "TAP branch: [llength [$tap_net getITerms]] pins behind u_tck_tap_root"

# Build the trees
# The trees get no non-default rules, because global routing otherwise
# drops them one net at a time, each time after a full round of its
# overflow iterations.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none \
  -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $cts_root_buffer
detailed_placement
global_connect

# Time the built trees with the port budgets at the mean arrival
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_to cts.txt {puts "After the tree, before repair"}
report_corners cts.txt
report_to cts.txt {report_clock_skew}

# Repair setup at the slow corner and hold at both
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair setup again where a hold buffer on a shared driver slowed a path
repair_timing -setup -setup_margin $setup_margin -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

report_to cts.txt {puts "After repair"}
report_corners cts.txt
report_to cts.txt {report_clock_skew}
report_to cts.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to cts.txt {report_checks -path_delay max -group_path_count 3 -scenes slow}
report_to cts.txt {report_checks -path_delay min -group_path_count 3 -scenes fast}

write_stage 8_cts
