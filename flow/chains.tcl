# Scan chain stitching
source [file dirname [info script]]/setup.tcl
read_stage 6_place
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file delete $build_dir/reports/chains.txt

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is on no net"
  }
  return $net
}

# Find the clock root behind a clock pin, through buffers and clock gates
# A root is one of the test clock muxes. Anything else on the way stops
# the flow, since a chain cannot be stitched across an unknown tree.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set visited {}
  while {![dict exists $::net_roots $net]} {
    lappend visited $net
    if {[llength $visited] > 64} {
      error "the clock of [$inst getName] is more than 64 cells deep"
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "the clock of [$inst getName] has no driving cell on [$net getName]"
    }
    set source [$driver getInst]
    if {[dict exists $::scan_clock_roots [$source getName]]} {
      dict set ::net_roots $net [dict get $::scan_clock_roots [$source getName]]
      break
    }
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      error "the clock of [$inst getName] passes $master [$source getName]"
    }
  }
  set root [dict get $::net_roots $net]
  foreach net $visited {
    dict set ::net_roots $net $root
  }
  return $root
}
set net_roots {}

# Order flops in strips of equal count, alternately eastward and westward
# An even number of strips brings the order back to the west side, where the
# scan pads are.
proc serpentine {flops} {
  set flops [lsort -integer -index 2 $flops]
  set count [llength $flops]
  if {$count == 0} {
    return {}
  }
  set span [microns [expr {[lindex $flops end 2] - [lindex $flops 0 2]}]]
  set strips [expr {max(2, 2 * round($span / (2 * $::scan_strip_height)))}]
  set strips [expr {min($strips, max(1, $count))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set row [lsort -integer -index 1 [lrange $flops $first $last]]
    if {$strip % 2} {
      set row [lreverse $row]
    }
    lappend order {*}$row
  }
  return $order
}

# Move a synchronizer's first stage away from the end of a segment
# A chain that ends on one, or hands it to a lockup latch, would give its
# first stage a second load outside the synchronizer.
proc keep_sync_inside {flops} {
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [string match $::sync_first_stage [[lindex $flops $index 0] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    error "no flop to end the segment on among [llength $flops]"
  }
  return [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]
}

# Collect the scan flops with their place and clock root
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lassign [center $inst] x y
  dict lappend flops [clock_root $inst] [list $inst $x $y]
}
set roots [lsort [dict keys $flops]]
set total 0
foreach root $roots {
  set count [llength [dict get $flops $root]]
  puts "Scan flops behind $root: $count"
  incr total $count
}
set main_root [lindex $scan_clock_roots 1]
if {![dict exists $flops $main_root]} {
  error "no scan flop behind $main_root"
}

# Order the chains from south to north by the place of their scan-in pad
set chain_order {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set pad [$block findInst $scan_in_pad$chain]
  if {$pad eq "NULL"} {
    error "scan-in pad $scan_in_pad$chain not found"
  }
  lappend chain_order [list $chain [lindex [center $pad] 1]]
}
set chain_order [lmap entry [lsort -integer -index 1 $chain_order] {lindex $entry 0}]

# Share the flops equally, the last chains one shorter
set length {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  dict set length $chain [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}

# Give the flops behind the other roots to the chain whose band holds them
# Bands are first cut for the main tree alone, then cut again with room
# left for the other flops in their chain.
set main_flops [lsort -integer -index 2 [dict get $flops $main_root]]
set host {}
foreach root $roots {
  if {$root eq $main_root} {
    continue
  }
  set sum 0.0
  foreach flop [dict get $flops $root] {
    set sum [expr {$sum + [lindex $flop 2]}]
  }
  set mean_y [expr {$sum / [llength [dict get $flops $root]]}]
  set below 0
  foreach flop $main_flops {
    incr below [expr {[lindex $flop 2] < $mean_y}]
  }
  set position [expr {min($scan_chains - 1, $below * $scan_chains / [llength $main_flops])}]
  dict lappend host [lindex $chain_order $position] $root
}

# Cut the main tree's flops into bands from south to north
set chains {}
set start 0
foreach chain $chain_order {
  set others {}
  if {[dict exists $host $chain]} {
    foreach root [dict get $host $chain] {
      lappend others {*}[keep_sync_inside [serpentine [dict get $flops $root]]]
    }
  }
  set band_size [expr {[dict get $length $chain] - [llength $others]}]
  if {$band_size <= 0} {
    error "chain $chain has no room for its main-tree flops"
  }
  set band [lrange $main_flops $start [expr {$start + $band_size - 1}]]
  incr start $band_size
  dict set chains $chain [concat $others [keep_sync_inside [serpentine $band]]]
}
if {$start != [llength $main_flops]} {
  error "[expr {[llength $main_flops] - $start}] main-tree flops left out of the bands"
}

# Find the test mode and each chain's scan pads
set test_mode [output_net [$block findInst $test_mode_pad] p2c]
set tie_master [$db findMaster [lindex $tie_hi 0]]
set lockup_master [$db findMaster $lockup_cell]
set mux_master [$db findMaster $scan_mux_cell]
set core [$block getCoreArea]

proc add_cell {master name x y} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Stitch each chain, with a lockup latch wherever the clock root changes
# The latch is open while its launching clock is low, so it holds the bit
# for half a TCK period against skew between the two trees.
set summary {}
foreach chain [lsort -integer [dict keys $chains]] {
  set in_pad [$block findInst $scan_in_pad$chain]
  set out_pad [$block findInst $scan_out_pad$chain]
  set previous [output_net $in_pad p2c]
  set previous_inst $in_pad
  set previous_root {}
  set lockups 0
  set wire 0
  set names {}
  foreach flop [dict get $chains $chain] {
    set inst [lindex $flop 0]
    set root [clock_root $inst]
    if {$previous_root ne {} && $root ne $previous_root} {
      set name u_scan_lockup_${chain}_$lockups
      lassign [$previous_inst getLocation] x y
      set latch [add_cell $lockup_master $name $x $y]
      set tie [add_cell $tie_master u_scan_tie_${chain}_$lockups $x $y]
      set tie_net [odb::dbNet_create $block scan_tie_${chain}_$lockups]
      [$tie findITerm [lindex $tie_hi 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous
      set previous [odb::dbNet_create $block scan_lockup_${chain}_$lockups]
      [$latch findITerm Q] connect $previous
      lappend names $name
      incr lockups
    }
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $previous
    lassign [center $previous_inst] x0 y0
    lassign [center $inst] x1 y1
    incr wire [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set previous [output_net $inst Q]
    set previous_inst $inst
    set previous_root $root
    lappend names [$inst getName]
  }

  # Select the chain's end at the output pad in test mode
  set pad_in [$out_pad findITerm c2p]
  set functional [$pad_in getNet]
  set pin_box [$pad_in getBBox]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax])}]
  set mux [add_cell $mux_master u_scan_out_mux_$chain $x $y]
  set scan_out [odb::dbNet_create $block scan_out_$chain]
  $pad_in disconnect
  $pad_in connect $scan_out
  [$mux findITerm X] connect $scan_out
  [$mux findITerm A0] connect $functional
  [$mux findITerm A1] connect $previous
  [$mux findITerm S] connect $test_mode

  set count [llength [dict get $chains $chain]]
  lappend summary [list $chain $count $lockups [microns $wire] [lindex $names 0] [lindex $names end]]
  set channel [open $build_dir/reports/chain_$chain.txt w]
  puts $channel [join $names \n]
  close $channel
}

# Legalize the new cells and join their supplies
detailed_placement
check_placement -verbose
global_connect

# Report each chain
report_to chains.txt {
  puts [format "%-6s %-20s %-20s %7s %8s %10s  %s" chain in out flops lockups "wire (um)" "first and last flop"]
  foreach entry $summary {
    lassign $entry chain count lockups wire first last
    puts [format "%-6d %-20s %-20s %7d %8d %10.0f  %s, %s" $chain "port_oc_n\[$chain\]" "port_pwr_en\[$chain\]" \
      $count $lockups $wire $first $last]
  }
}
set lengths [lmap entry $summary {lindex $entry 1}]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  error "chains differ by more than one flop: $lengths"
}

write_stage 7_chains
