# Floorplan rules, shared by the flow and the floorplan check
# Each proc returns a list of broken rules, empty when the rule holds.

proc to_microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Return the boxes that no cell or SRAM may cover: PHY, keep-out and SRAMs
proc hard_boxes {block} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set density [$blockage getMaxDensity]
    if {[$blockage isSoft] || ($density > 0 && $density < 100)} {
      continue
    }
    set box [$blockage getBBox]
    lappend boxes [list keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc sram_insts {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Check place, orientation and grid of every SRAM
proc check_sram_places {block site_width row_height} {
  set broken {}
  set core [$block getCoreArea]
  set step_x [expr {round($site_width * [$block getDbUnitsPerMicron])}]
  set step_y [expr {round($row_height * [$block getDbUnitsPerMicron])}]
  set boxes [hard_boxes $block]
  foreach inst [sram_insts $block] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend broken "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      lappend broken "$name is rotated ([$inst getOrient])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend broken "$name leaves the core"
    }
    if {([$box xMin] - [$core xMin]) % $step_x != 0 || ([$box yMin] - [$core yMin]) % $step_y != 0} {
      lappend broken "$name is off the site grid"
    }
    set own [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach other $boxes {
      if {[lindex $other 0] ne $name && [overlaps $own $other]} {
        lappend broken "$name overlaps [lindex $other 0]"
      }
    }
  }
  return $broken
}

# Check that each SRAM's pins face a free channel at least min_channel deep
proc check_pin_channels {block min_channel} {
  set broken {}
  set core [$block getCoreArea]
  set depth [expr {round($min_channel * [$block getDbUnitsPerMicron])}]
  set boxes [hard_boxes $block]
  foreach inst [sram_insts $block] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set channel [list channel [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
    } else {
      set channel [list channel [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
    }
    if {[lindex $channel 2] < [$core yMin] || [lindex $channel 4] > [$core yMax]} {
      lappend broken "$name: pin channel leaves the core"
    }
    foreach other $boxes {
      if {[lindex $other 0] ne $name && [overlaps $channel $other]} {
        lappend broken "$name: pin channel is blocked by [lindex $other 0]"
      }
    }
  }
  return $broken
}

# Check that half the core width stays open at every height from the PHY's
# top to the north row, which holds the SRAMs within a row of the north edge
proc check_open_width {block row_height} {
  set broken {}
  set core [$block getCoreArea]
  set phy_top [[[$block findInst u_phy] getBBox] yMax]
  set reach [expr {round($row_height * [$block getDbUnitsPerMicron])}]
  set north_row [$core yMax]
  foreach inst [sram_insts $block] {
    if {[[$inst getBBox] yMax] > [$core yMax] - $reach} {
      set north_row [expr {min($north_row, [[$inst getBBox] yMin])}]
    }
  }
  set heights {}
  foreach box [hard_boxes $block] {
    lassign $box - x0 y0 x1 y1
    lappend heights $y0 $y1
  }
  foreach height [lsort -integer -unique $heights] {
    if {$height < $phy_top || $height >= $north_row} {
      continue
    }
    set blocked 0
    foreach box [hard_boxes $block] {
      lassign $box - x0 y0 x1 y1
      if {$y0 <= $height && $height < $y1} {
        set blocked [expr {$blocked + min($x1, [$core xMax]) - max($x0, [$core xMin])}]
      }
    }
    if {2 * $blocked > [$core dx]} {
      lappend broken [format "only %.1f of %.1f um open at %.1f um" \
        [to_microns [expr {[$core dx] - $blocked}]] [to_microns [$core dx]] \
        [to_microns [expr {$height - [$core yMin]}]]]
    }
  }
  return $broken
}

# Return the utilization as the plan counts it: placed standard cells, SRAMs,
# and the parts of the PHY and keep-out inside the core, over the core area
proc plan_utilization {block} {
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set inside_x [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
    set inside_y [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
    if {$inside_x <= 0 || $inside_y <= 0} {
      continue
    }
    if {[$master isBlock] || ([$master isCore] && [$master getType] ne "CORE_SPACER" && [$inst isPlaced])} {
      set used [expr {$used + double($inside_x) * $inside_y}]
    }
  }
  foreach box [hard_boxes $block] {
    if {[lindex $box 0] eq "keep-out"} {
      lassign $box - x0 y0 x1 y1
      set used [expr {$used + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  return [expr {$used / (double([$core dx]) * [$core dy])}]
}
