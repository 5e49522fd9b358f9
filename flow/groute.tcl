# Global routing, repair and antennas
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_stage_corners 9_shift
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_repair_sdc $::env(FUNC_SDC)
set_layer_rules
set_dont_use $dont_use_cells
file delete $build_dir/reports/groute.txt

# Put a diode beside each pad input
# The pads' LEF carries no antenna data, so the router cannot see the gates
# behind c2p and c2p_en.
set diode_master [$db findMaster $diode_cell]
set core [$block getCoreArea]
set diodes 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {c2p c2p_en} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master u_pad_diode_$diodes]
    $diode setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax])}] \
      [expr {min(max([$box yMin], [$core yMin]), [$core yMax])}]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr diodes
  }
}
puts "Diodes at pad inputs: $diodes"
detailed_placement
global_connect

# Route globally, then stop on any overflow above the allowance
# ALLOW_OVERFLOW lets a run go on to detailed routing to learn its time and
# where the congestion lies, and the run's record must say so.
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations $groute_iterations \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
set groute_log [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} $groute_log - overflow]} {
  error "no congestion report found in the global router's output"
}
set allowed [expr {[info exists ::env(ALLOW_OVERFLOW)] ? $::env(ALLOW_OVERFLOW) : 0}]
report_to groute.txt {puts "Global route overflow: $overflow, allowed $allowed"}
if {$overflow > $allowed} {
  error "global routing left an overflow of $overflow"
}
estimate_parasitics -global_routing
report_to groute.txt {puts "Global route, before repair"}
report_corners groute.txt

# Repair with the routed parasitics, then route the whole die again, in
# global_route_repair rounds
# A second round catches the nets that the reroute after the first sent
# round an SRAM's end. With no round the routed die carries the repair of
# the tree stage. The incremental route is not
# used: without -allow_congestion at its start it stopped with GRT-0232, and
# with it it stopped with GRT-0229 (an edge's usage at 65,535). Hold repair
# here is left out while global_route_hold_repair is 0.
for {set round 1} {$round <= $global_route_repair} {incr round} {
  if {$round > 1} {
    estimate_parasitics -global_routing
    report_to groute.txt "puts {Global route, before repair round $round}"
    report_corners groute.txt
  }
  # Free the test controls for design repair, as placement does: the mode
  # holds them constant, repair_design skips constant nets, and test_mode
  # reaches the scan-out muxes beside the output pads since stitching
  set test_controls [get_ports {scan_en test_mode}]
  unset_case_analysis $test_controls
  repair_design -slew_margin 10
  set_case_analysis 0 $test_controls
  repair_timing -setup -setup_margin $setup_margin -verbose
  if {$global_route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -verbose
  }
  detailed_placement
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations $groute_iterations \
    -congestion_report_file $build_dir/reports/congestion_repair_$round.rpt -verbose
  set groute_log [utl::teeStringEnd]
  if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+(\d+)} $groute_log - overflow]} {
    error "no congestion report found in the global router's output after repair round $round"
  }
  report_to groute.txt "puts {Global route overflow after repair round $round: $overflow, allowed $allowed}"
  if {$overflow > $allowed} {
    error "global routing after repair round $round left an overflow of $overflow"
  }
}

# Repair antennas with diodes
# Each round reroutes globally with the overflow iterations, which took over
# ten minutes a round here, so the first pass leaves antennas to the rounds
# after detailed routing.
if {$antenna_iterations > 0} {
  repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_margin
}
check_placement -verbose
report_to groute.txt {check_antennas -report_file $build_dir/reports/groute_antennas.txt}

estimate_parasitics -global_routing
report_to groute.txt {puts "Global route, after repair"}
report_corners groute.txt
report_to groute.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators}
report_to groute.txt {report_wire_length -global_route -summary}
report_to groute.txt {report_design_area}

write_stage 10_groute
