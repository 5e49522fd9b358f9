# Floorplan and scan target check
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl
source $flow_dir/rules.tcl

# Override settings from CHECK_SETTINGS, as the bad cases do
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# Read the placed database, or CHECK_DB, or the DEF in CHECK_DEF
if {[info exists ::env(CHECK_DEF)]} {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
} else {
  set source $build_dir/6_place.odb
  if {[info exists ::env(CHECK_DB)]} {
    set source $::env(CHECK_DB)
  }
  read_db $source
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "Checking $source"

set results {}
proc judge {name problems {note {}}} {
  if {[llength $problems] == 0} {
    lappend ::results [list PASS $name]
    puts "PASS $name $note"
  } else {
    lappend ::results [list FAIL $name]
    puts "FAIL $name $note"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
    if {[llength $problems] > 20} {
      puts "     and [expr {[llength $problems] - 20}] more"
    }
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Die and core held to the outline fixed at RTL freeze
set die [$block getDieArea]
set problems {}
set margin_x [microns [expr {[$core xMin] - [$die xMin]}]]
foreach {name value expected} [list "die width" [microns [$die dx]] [expr {$fixed_core_side + 2 * $margin_x}] \
    "die height" [microns [$die dy]] [expr {$fixed_core_side + 2 * $margin_x}] \
    "core width" [microns [$core dx]] $fixed_core_side "core height" [microns [$core dy]] $fixed_core_side] {
  if {abs($value - $expected) > 0.001} {
    lappend problems [format "%s %.3f um, fixed at %.3f um" $name $value $expected]
  }
}
judge outline $problems [format "(die %.2f um, core %.2f um)" [microns [$die dx]] [microns [$core dx]]]

# Utilization as the plan counts it: the netlist that enters placement, the
# SRAMs and the parts of the PHY and keep-out inside the core, over the core
# The count may exceed the target by no more than one row-and-site step of the
# core side would change it; the placed figure is reported beside it.
set property [odb::dbDoubleProperty_find $block netlist_cell_area_um2]
set problems {}
if {$property eq "NULL"} {
  lappend problems "the database carries no netlist cell area from the floorplan stage"
  judge utilization $problems
} else {
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  set fixed_area [$property getValue]
  foreach box [hard_boxes $block] {
    lassign $box - x0 y0 x1 y1
    set inside_x [expr {min($x1, [$core xMax]) - max($x0, [$core xMin])}]
    set inside_y [expr {min($y1, [$core yMax]) - max($y0, [$core yMin])}]
    if {$inside_x > 0 && $inside_y > 0} {
      set fixed_area [expr {$fixed_area + [microns $inside_x] * [microns $inside_y]}]
    }
  }
  set utilization [expr {$fixed_area / $core_area}]
  set step [expr {$site_width * $row_height / $core_area}]
  if {$utilization > $target_utilization + $step} {
    lappend problems [format "%.2f %% is over %.0f %%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
  }
  judge utilization $problems [format "(%.2f %% by the netlist, %.1f %% placed)" \
    [expr {100 * $utilization}] [expr {100 * [plan_utilization $block]}]]
}

# Keep-out at the core's south-west corner, blocked for cells and every routing layer
set size [expr {round($keepout_size * $dbu)}]
set keepout [list keep-out [$core xMin] [$core yMin] [expr {[$core xMin] + $size}] [expr {[$core yMin] + $size}]]
set problems {}
set blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= [lindex $keepout 1] && [$box yMin] <= [lindex $keepout 2]
      && [$box xMax] >= [lindex $keepout 3] && [$box yMax] >= [lindex $keepout 4]} {
    set blocked 1
  }
}
if {!$blocked} {
  lappend problems "no placement blockage covers the keep-out"
}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [$box xMin] <= [lindex $keepout 1] && [$box yMin] <= [lindex $keepout 2]
        && [$box xMax] >= [lindex $keepout 3] && [$box yMax] >= [lindex $keepout 4]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "[$layer getName] is not obstructed over the keep-out"
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isPlaced] && [overlaps $keepout [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    lappend problems "[$inst getName] lies in the keep-out"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $keepout [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        lappend problems "[$net getName] has supply metal in the keep-out"
        break
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {$box ne "NULL" && [overlaps $keepout [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
      lappend problems "[$net getName] is routed across the keep-out"
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[overlaps $keepout [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
    lappend problems "row [$row getName] enters the keep-out"
  }
}
judge keep-out $problems

# Pads on their sides in the planned order, PHY in the middle of the south edge
set die [$block getDieArea]
set problems {}
foreach {side pads} [list north $pads_north east $pads_east west $pads_west] {
  set previous {}
  foreach name $pads {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is missing"
      continue
    }
    set box [$inst getBBox]
    set on_side [switch $side {
      north {expr {[$box yMin] >= [$core yMax]}}
      east {expr {[$box xMin] >= [$core xMax]}}
      west {expr {[$box xMax] <= [$core xMin]}}
    }]
    if {!$on_side || ![$inst isFixed]} {
      lappend problems "$name is not fixed on the $side side"
    }
    set position [expr {$side eq "north" ? [$box xMin] : [$box yMin]}]
    if {$previous ne {} && $position <= $previous} {
      lappend problems "$name is out of order on the $side side"
    }
    set previous $position
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [[$inst getBBox] yMax] <= [$core yMin]} {
    lappend problems "[$inst getName] is on the south side"
  }
}
set phy [$block findInst u_phy]
if {$phy eq "NULL"} {
  lappend problems "the PHY is missing"
} else {
  set box [$phy getBBox]
  set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
  if {$offset > 12.0 * $dbu || [$box yMin] >= [$core yMin] || [$phy getOrient] ne "R0"} {
    lappend problems "the PHY is not R0 in the middle of the south edge"
  }
}

# Ports on the pad or PHY pin that they connect to
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "port [$bterm getName] has no pin"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  set owner {}
  foreach iterm [[$bterm getNet] getITerms] {
    set inst_box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isPad] || [[$iterm getInst] getName] eq "u_phy"} {
      set owner [$iterm getInst]
    }
  }
  if {$owner eq {}} {
    lappend problems "port [$bterm getName] reaches no pad"
  } elseif {[$owner getName] eq "u_phy" && ![overlaps [list - [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
      [list - {*}[lmap edge {xMin yMin xMax yMax} {[$phy getBBox] $edge}]]]} {
    lappend problems "port [$bterm getName] is not on the PHY"
  }
}
judge "pad ring" $problems

# SRAM places, orientations and pin channels
judge "macro places" [check_sram_places $block $site_width $row_height]
judge "pin channels" [check_pin_channels $block $min_channel]
judge "open width" [check_open_width $block $row_height]

# Scan flops everywhere but in the TAP, their enables on scan_en
# Their chains are stitched after placement, so check_chains.tcl holds them
# on the stitched database.
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}
set scan_masters [dict values $scan_twins]
set problems {}
set scanned 0
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set in_tap [string match $scan_exclude $name]
  if {$master in $scan_masters} {
    incr scanned
    if {$in_tap} {
      lappend problems "$name in the TAP is scanned"
    }
    set enable [source_net [[$inst findITerm SCE] getNet]]
    if {$enable eq "NULL" || [$enable getName] ne $scan_enable_net} {
      lappend problems "$name has its scan enable off $scan_enable_net"
    }
  } elseif {[dict exists $scan_twins $master]} {
    incr plain
    if {!$in_tap} {
      lappend problems "$name is a plain flop"
    }
  }
}
if {$scanned == 0} {
  lappend problems "no scan flops"
}
judge "scan flops" $problems "($scanned scanned, $plain plain in the TAP)"

# Signal routing on Metal1 to Metal5 alone, on the cells' track grid
set problems {}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer Metal5] getRoutingLevel]
if {$max_routing_layer ne "Metal5"} {
  lappend problems "the flow routes signals up to $max_routing_layer"
}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  if {$grid eq "NULL"} {
    lappend problems "$layer has no tracks"
    continue
  }
  set step_x [lindex [$grid getGridPatternX 0] 2]
  set step_y [lindex [$grid getGridPatternY 0] 2]
  if {$step_x != round($track_pitch_x * $dbu) || $step_y != round($track_pitch_y * $dbu)} {
    lappend problems "$layer tracks at [microns $step_x] x [microns $step_y] um"
  }
}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != 12} {
    set layer NULL
    switch $opcode {
      0 - 8 {set layer [$decoder getLayer]}
      6 {set layer [[$decoder getVia] getTopLayer]}
      7 {set layer [[$decoder getTechVia] getTopLayer]}
    }
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
      lappend problems "[$net getName] is routed on [$layer getName]"
      break
    }
  }
}
judge "routing layers" $problems "(signals up to $max_routing_layer, $routed nets routed)"

# Summarize
set failed [llength [lsearch -all -index 0 $results FAIL]]
puts "Floorplan check: [llength $results] checks, $failed failed"
if {$failed > 0} {
  exit 1
}
