# ECO repair on the routed die
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
set eco_script [file normalize [info script]]
set eco_dir $build_dir/eco
set mode_sdc [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)]
file mkdir $eco_dir

# Read the parasitics extracted for a stage at both corners
proc read_extracted {stage} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_dir/$stage.$corner.spef
  }
}

# Count the endpoints that miss at one corner
proc missing_endpoints {corner delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -slack_max 0 \
    -group_path_count 1000000 -endpoint_path_count 1]
  return [llength [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]]
}

# Count the slew, capacitance and fanout violators at one corner
proc design_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner
  set text [sta::redirect_string_end]
  set counts [dict create slew 0 capacitance 0 fanout 0]
  set section ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)\s*$} $line - found]} {
      set section $found
    } elseif {[string match *(VIOLATED)* $line]} {
      if {$section eq ""} {
        error "violator outside a section of report_check_types: $line"
      }
      dict incr counts $section
    }
  }
  return $counts
}

# Return a net's largest total capacitance over the loaded corners (pF)
proc extracted_load {net} {
  sta::redirect_string_begin
  report_net -digits 4 [$net getName]
  set text [sta::redirect_string_end]
  set number {[0-9.]+(?:e[-+]?[0-9]+)?}
  if {![regexp "Total capacitance: ($number)(?:-($number))?" $text - low high]} {
    error "no total capacitance reported for [$net getName]: $text"
  }
  return [expr {$high eq {} ? $low : $high}]
}

# Return the nets whose extracted load breaks a slew or capacitance limit at
# the slow corner, by their drivers, leaving out clock nets and the nets
# that a pad or a port drives
proc overloaded_nets {} {
  # Free the test controls, as design repair does, so that the nets that
  # func holds constant, the scan enable's tree among them, are read too
  # In shift the controls keep that mode's values.
  set test_controls [get_ports {scan_en test_mode}]
  if {$::eco_pass eq "func"} {
    unset_case_analysis $test_controls
  }
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -scenes slow
  set text [sta::redirect_string_end]
  if {$::eco_pass eq "func"} {
    set_case_analysis 0 $test_controls
  }
  set nets {}
  foreach line [split $text \n] {
    if {![string match *(VIOLATED)* $line]} {
      continue
    }
    set name [lindex [split [string trim $line]] 0]
    if {[llength [get_ports -quiet $name]]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "no pin for the violator $name in: $line"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    set driver {}
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq {} || [string match sg13g2_IOPad* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # A buffer that an earlier round put at a driver carries the wire itself:
    # a second one in front of it would not shorten it
    if {[string match eco_drive_* [[$driver getInst] getName]]} {
      continue
    }
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  return $nets
}

# Put a buffer at a net's driver, driving every load of the net
# The new cell stands on its driver until the legalization below.
proc buffer_at_driver {net master name} {
  set driver {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver $pin
    }
  }
  if {$driver eq {}} {
    error "no driver on [$net getName]"
  }
  set buffer [odb::dbInst_create $::block $master $name]
  if {$buffer eq "NULL"} {
    error "no buffer $name created at the driver of [$net getName]"
  }
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set feed [odb::dbNet_create $::block ${name}_in]
  $driver disconnect
  $driver connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  return $buffer
}

# Report slack, misses and violators in the current mode
proc report_figures {label} {
  report_to eco.txt "puts {$label}"
  report_corners eco.txt
  foreach corner {slow fast} {
    set setup [missing_endpoints $corner max]
    set hold [missing_endpoints $corner min]
    set counts [design_violators $corner]
    report_to eco.txt "puts {$corner corner, endpoints missing setup $setup, hold $hold;\
      violators of slew [dict get $counts slew], capacitance [dict get $counts capacitance],\
      fanout [dict get $counts fanout]}"
  }
}

# Measure a stage in a session of its own
# Extraction rewrites the wires in memory and drops the router's patches,
# so it never runs in the session that writes the database. The rules are
# nominal only, so each corner takes the scale of the views stage.
if {[info exists ::env(ECO_MEASURE)]} {
  set stage $::env(ECO_MEASURE)
  set mode $::env(ECO_MODE)
  read_stage_corners $stage
  if {$mode eq "func"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $eco_dir/$stage.nominal.spef
    foreach {corner scale} $rc_scale {
      if {$corner ni {slow fast}} {
        continue
      }
      set input [open $eco_dir/$stage.nominal.spef r]
      set output [open $eco_dir/$stage.$corner.spef w]
      puts -nonewline $output [regsub {\*C_UNIT 1 PF} [read $input] "*C_UNIT $scale PF"]
      close $input
      close $output
    }
    file delete $eco_dir/$stage.nominal.spef
  }
  read_extracted $stage
  set ::clock_tree_built 1
  read_repair_sdc [dict get $mode_sdc $mode]
  report_figures "$::env(ECO_LABEL), $mode mode, extracted, clocks not derated"
  if {[info exists ::env(ECO_VIOLATORS)]} {
    report_to eco_violators_$mode.txt {report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes slow}
    report_to eco_violators_$mode.txt {report_checks -path_delay max -group_path_count 5 -format end -scenes slow}
    report_to eco_violators_$mode.txt {report_checks -path_delay min -group_path_count 5 -format end -scenes fast}
  }
  exit
}

# Return each SRAM with its box and whether its pins face south
proc sram_boxes {} {
  set boxes {}
  foreach inst [$::block getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax] [expr {[$inst getOrient] ne "MX"}]]
    }
  }
  return $boxes
}

# Return the signal nets whose pins lie on both sides of an SRAM
proc straddling_nets {} {
  set found {}
  set boxes [sram_boxes]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $points] < 2} {
      continue
    }
    foreach sram $boxes {
      lassign $sram macro x0 y0 x1 y1
      set below 0
      set above 0
      foreach point $points {
        lassign $point x y
        if {$x < $x0 || $x > $x1} {
          continue
        }
        if {$y <= $y0 + 2000} {
          set below 1
        } elseif {$y >= $y1 - 2000} {
          set above 1
        }
      }
      if {$below && $above} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Clock buffers: the buffers that drive a clock net
proc is_clock_buffer {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set out [[$inst findITerm X] getNet]
  return [expr {$out ne "NULL" && [$out getSigType] eq "CLOCK"}]
}

# Clock buffers at the foot of a tree: no buffer among their loads but the
# tree's balancing buffers, which delay a leaf's registers
proc is_clock_foot {inst} {
  if {![is_clock_buffer $inst]} {
    return 0
  }
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set load [$iterm getInst]
    if {$load ne $inst && [string match sg13g2_buf_* [[$load getMaster] getName]] && ![string match u_clock_balance_* [$load getName]]} {
      return 0
    }
  }
  return 1
}

# The loads of a net that count for fanout: every input but an antenna diode
proc counted_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Mean place of a group's counted cells
proc group_centre {group} {
  set sx 0
  set sy 0
  set n 0
  foreach iterm $group {
    if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
    incr n
  }
  return [list [expr {$sx / $n}] [expr {$sy / $n}]]
}

# Part each clock buffer at a tree's foot whose loads lie on both sides of
# an SRAM
# The tree stage moves a buffer to its loads' side only when every load lies
# there; a buffer left on one side of a thin SRAM with loads on the other
# reaches them round the SRAM's end. Within the SRAM's width, the buffer's
# loads part into the group on its own side and the group past the SRAM,
# each antenna diode going with the side it stands on. The smaller group
# moves to the nearest other clock buffer of the same parent on its side,
# within eco_leaf_reach and the fanout limit, so that no cell is added and
# every load stays at the same depth of the tree; if the group that moves
# is the buffer's own side, the buffer moves to the far group's centre.
# Failing that, the far group takes a new buffer of the same size at its
# centre, fed from the same input, if that input is within the fanout limit.
# The trees' upper levels span SRAMs by their nature and are left as built.
# A foot's loads include the tree's balancing buffers: at commit f57f922
# one such net, south of u_upbuf3, reached a u_mailbox register and three
# balancing buffers north of u_mailbox.
proc part_clock_leaves {limit reach} {
  set done {}
  set boxes [sram_boxes]
  set dbu [$::block getDbUnitsPerMicron]
  set leaves [lmap inst [$::block getInsts] {expr {[is_clock_foot $inst] ? $inst : [continue]}}]
  foreach inst $leaves {
    set out [[$inst findITerm X] getNet]
    set in [[$inst findITerm A] getNet]
    if {$in eq "NULL"} {
      continue
    }
    lassign [pin_centre [$inst findITerm X]] dx dy
    foreach sram $boxes {
      lassign $sram macro x0 y0 x1 y1
      if {$dx < $x0 || $dx > $x1 || ($dy > $y0 && $dy < $y1)} {
        continue
      }
      set below [expr {$dy <= $y0}]
      set far {}
      set near {}
      foreach iterm [$out getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [pin_centre $iterm] x y
        if {$x >= $x0 && $x <= $x1 && (($below && $y >= $y1) || (!$below && $y <= $y0))} {
          lappend far $iterm
        } else {
          lappend near $iterm
        }
      }
      set far_count [llength [lmap i $far {expr {[string match sg13g2_antenna* [[[$i getInst] getMaster] getName]] ? [continue] : $i}}]]
      set near_count [llength [lmap i $near {expr {[string match sg13g2_antenna* [[[$i getInst] getMaster] getName]] ? [continue] : $i}}]]
      if {$far_count == 0 || $near_count == 0} {
        continue
      }
      # Groups in the order tried: the smaller first, each with its side
      set tries [list [list far $far $far_count [expr {!$below}]] [list near $near $near_count $below]]
      if {$near_count < $far_count} {
        set tries [lreverse $tries]
      }
      set handled ""
      foreach try $tries {
        lassign $try which group count group_below
        lassign [group_centre $group] gx gy
        set best ""
        set best_distance [expr {$reach * $dbu}]
        foreach iterm [$in getITerms] {
          set sibling [$iterm getInst]
          if {$sibling eq $inst || [$iterm isOutputSignal] || ![is_clock_buffer $sibling]} {
            continue
          }
          lassign [pin_centre [$sibling findITerm X]] sx sy
          if {($group_below && $sy > $y0) || (!$group_below && $sy < $y1)} {
            continue
          }
          if {[llength [counted_loads [[$sibling findITerm X] getNet]]] + $count > $limit} {
            continue
          }
          set distance [expr {abs($sx - $gx) + abs($sy - $gy)}]
          if {$distance <= $best_distance} {
            set best $sibling
            set best_distance $distance
          }
        }
        if {$best eq ""} {
          continue
        }
        set target [[$best findITerm X] getNet]
        foreach iterm $group {
          $iterm disconnect
          $iterm connect $target
        }
        # The sibling takes the larger of the two sizes
        set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
        if {[lsearch -exact $sizes [[$inst getMaster] getName]] > [lsearch -exact $sizes [[$best getMaster] getName]]} {
          $best swapMaster [$inst getMaster]
        }
        if {$which eq "near"} {
          lassign [group_centre $far] fx fy
          $inst setLocation $fx $fy
        }
        set handled [format "%d %s loads to %s" $count $which [$best getName]]
        break
      }
      if {$handled eq "" && [llength [counted_loads $in]] < $limit} {
        lassign [group_centre $far] fx fy
        set name [$inst getName]_split
        set buffer [odb::dbInst_create $::block [$inst getMaster] $name]
        $buffer setLocation $fx $fy
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $::block ${name}_out]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $in
        [$buffer findITerm X] connect $net
        foreach iterm $far {
          $iterm disconnect
          $iterm connect $net
        }
        set handled [format "%d far loads to the new %s" $far_count $name]
      }
      if {$handled eq ""} {
        set handled "left: no sibling within reach and fanout, and its input full"
      } elseif {![string match "* near loads to *" $handled] && $near_count > 0} {
        # The leaf keeps the loads on its own side of the SRAM, which can
        # lie far from it when most of its loads were past the SRAM: at
        # commit 73c72cd clkbuf_leaf_14 kept one clock gate 665 um away
        # after its three far loads went to a new buffer, and that gate's
        # clock pin saw 196 ps of slew at the slow corner. The leaf goes to
        # the centre of the loads it keeps when that lies past the reach.
        lassign [group_centre $near] nx ny
        lassign [$inst getLocation] ix iy
        set gap [expr {abs($nx - $ix) + abs($ny - $iy)}]
        if {$gap > $reach * $dbu} {
          $inst setLocation $nx $ny
          append handled [format "; the leaf moved %.0f um to the centre of the loads it keeps" [expr {double($gap) / $dbu}]]
        }
      }
      lappend done [format "%s (%d of %d loads past %s): %s" [$inst getName] $far_count [expr {$far_count + $near_count}] [$macro getName] $handled]
      break
    }
  }
  return $done
}

# Run the measuring sessions on a written stage
proc measure {stage label {violators 0}} {
  foreach mode {func shift} {
    set ::env(ECO_MEASURE) $stage
    set ::env(ECO_MODE) $mode
    set ::env(ECO_LABEL) $label
    if {$violators} {
      set ::env(ECO_VIOLATORS) 1
      file delete $::build_dir/reports/eco_violators_$mode.txt
    }
    set start [clock seconds]
    set log $::build_dir/logs/eco_measure_$mode.log
    exec openroad -no_init -exit $::eco_script > $log 2>@1
    unset ::env(ECO_MEASURE) ::env(ECO_MODE) ::env(ECO_LABEL)
    unset -nocomplain ::env(ECO_VIOLATORS)
    puts [exec grep -E {^(slow|fast) corner|^tns} $log]
    puts "Measured $stage in $mode in [expr {[clock seconds] - $start}] s"
  }
}

# Record each cell's master and place, and each net's pins
proc snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

proc cell_changed {inst} {
  set name [$inst getName]
  if {![dict exists $::cells_before $name]} {
    return 1
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  return [expr {$now ne [dict get $::cells_before $name]}]
}

# Return the nets whose pins changed or whose cells moved or were resized
proc touched_nets {} {
  set nets_after [lindex [snapshot] 1]
  set touched {}
  dict for {name pins} $nets_after {
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
      lappend touched $name
      continue
    }
    foreach iterm [[$::block findNet $name] getITerms] {
      if {[cell_changed [$iterm getInst]]} {
        lappend touched $name
        break
      }
    }
  }
  return $touched
}

# Route, and on a pin without access point clear that pin's net and route again
# The router can stop with DRT-1231 on nets that the round did not touch.
proc route_changes {} {
  for {set attempt 0} {$attempt < 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $::build_dir/reports/eco_drc.rpt -drc_report_iter_step 10 \
        -droute_end_iter $::droute_iterations -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      set counts [regexp -all -inline {Number of violations = (\d+)\.} $log]
      if {![llength $counts]} {
        error "no violation count found in the detailed router's output"
      }
      return [lindex $counts end]
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error $message
    }
    foreach {- pin} $pins {
      set split [string last / $pin]
      set inst [$::block findInst [string range $pin 0 [expr {$split - 1}]]]
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      set net [$iterm getNet]
      puts "Clearing the wires of [$net getName] for $pin"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "detailed routing stopped with DRT-1231 after $attempt attempts"
}

# Load the routed die with its extracted parasitics
# The func pass repairs design rules, setup and hold in func; the shift
# pass, a session of its own on the func pass's die, repairs hold, and setup
# by sizing if eco_shift_setup is set, in shift, where the scan enable and
# the scan inputs are timed against TCK.
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : "func"}]
if {$eco_pass eq "func"} {
  set input_stage 11_route
  set output_stage 11_eco
  file delete $build_dir/reports/eco.txt
  measure $input_stage "Before the ECO"
} else {
  set input_stage 11_eco
  set output_stage 11_eco
  set eco_rounds $eco_shift_rounds
}
read_stage_corners $input_stage
set block [ord::get_db_block]
set_layer_rules
set_dont_use $dont_use_cells
read_extracted $input_stage
set ::clock_tree_built 1
read_repair_sdc [dict get $mode_sdc $eco_pass]
est::set_parasitics_src detailed_routing

for {set round 1} {$round <= $eco_rounds} {incr round} {
  set start [clock seconds]
  if {$round > 1} {
    read_extracted $output_stage
  }
  report_figures "Round $round before repair, in the $eco_pass repair session"
  lassign [snapshot] cells_before nets_before
  set cell_count [llength [$block getInsts]]

  # Size each leaf buffer of the clock trees to its extracted load
  # The tree stage sizes leaves on placement parasitics; a leaf whose routed
  # load outgrew its bound there (the release run's u_upbuf2 leaf: a buf_8
  # at 197 fF, 176 ps of clock slew) takes the size that the same bounds
  # give its extracted load. Leaves are only sized up.
  if {$eco_pass eq "func"} {
    set resized {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master ni {sg13g2_buf_4 sg13g2_buf_8}} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set leaf 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
          break
        }
      }
      if {!$leaf} {
        continue
      }
      set load [extracted_load $net]
      set size sg13g2_buf_16
      foreach {candidate bound} $clock_buffer_sizes {
        if {$load <= $bound} {
          set size $candidate
          break
        }
      }
      if {[lsearch -exact {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $size] > [lsearch -exact {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} $master]} {
        $inst swapMaster [[ord::get_db] findMaster $size]
        dict lappend resized $size [format "%s %.3f pF" [$inst getName] $load]
      }
    }
    report_to eco.txt "puts {Round $round: clock leaf buffers sized up to their extracted load: $resized}"
  }

  # Part the clock leaves that reach loads past an SRAM, in the first round
  if {$eco_pass eq "func" && $round == 1 && $eco_part_clock_leaves} {
    set parted [part_clock_leaves $cts_cluster_size $eco_leaf_reach]
    report_to eco.txt "puts {Round $round: [llength $parted] clock leaves with loads past an SRAM: $parted}"
  }

  # Keep repair off the nets that pass an SRAM and off their cells
  # Such a net is routed round the SRAM's end. Once its wire is cleared, the
  # incremental global route guides it straight across the SRAM, and the
  # detailed router stalls on shorts with the SRAM's supply pins: the trial
  # run kept 14 to 28 of them on one such net after 20 iterations. That
  # trial's incremental route ended with congestion allowed; it now ends
  # without, and eco_keep_straddling chooses whether such nets are kept.
  set kept_nets [expr {$eco_keep_straddling ? [straddling_nets] : {}}]
  set kept_cells {}
  foreach net $kept_nets {
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isCore] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept_cells $inst
      }
    }
  }
  report_to eco.txt "puts {Round $round: [llength $kept_nets] nets that pass an SRAM and [llength $kept_cells] of their cells kept from repair}"

  # Start the incremental global route ahead of every change
  # It routes only the nets that change after it starts: started after the
  # repairs, it left the 254 nets that they made without a route.
  global_route -start_incremental -allow_congestion

  # Repair slew, capacitance and fanout with buffer trees over placement
  # On a routed die the resizer builds a buffer tree from the global routes,
  # which it loads from the database's guides, and those miss pins: it
  # stopped with RSZ-0074 on a net with 8 loads. A global route on the
  # routed die routes nothing. Steiner trees serve instead, and the nets that
  # the resizer leaves alone keep their extracted parasitics.
  remove_fillers

  # Buffer each net that its extracted load still takes over a slew or
  # capacitance limit, at its driver
  # Design repair below sees such a net on its extracted parasitics but
  # plans its buffers on a Steiner tree, which crosses a thin SRAM where the
  # route goes round its end, and so finds nothing to do: at commit f57f922
  # the ECO left three sg13g2_a22oi_1, a cell with no larger size,
  # each driving four links' hold_hdr registers below u_hdrstore through
  # 0.29 pF at 3.9 ns of slew, and 50 cells just over 0.30 pF. Its trial
  # (runs/23_eco_passes.rst) left 11 slew and 12 capacitance violators in
  # place of 28 and 62, but hold buffers and two new long nets took one path
  # to -0.87 ns, so it stays off until a round after it can repair that.
  if {$eco_buffer_overloaded} {
    # insert_buffer is not used: with the detailed placer not started it
    # stopped with a floating point exception in Opendp::pointOffMacro.
    # The shift pass counts its rounds from 1 again, so its buffers take
    # names of their own
    set prefix [expr {$eco_pass eq "func" ? "eco_drive_" : "eco_drive_shift_"}]
    set buffered 0
    foreach net [overloaded_nets] {
      buffer_at_driver $net [[ord::get_db] findMaster $eco_drive_buffer] ${prefix}${round}_$buffered
      incr buffered
    }
    report_to eco.txt "puts {Round $round: $buffered nets over a slew or capacitance limit on their extracted load buffered at their drivers}"
  }
  est::set_parasitics_src placement
  # Keep design repair off the nets into a kept cell too
  # repair_design stops with RSZ-3006 when it would buffer a net with a kept
  # cell among its loads, rather than skipping the net.
  set fed_nets {}
  foreach inst $kept_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && ![$net isDoNotTouch] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend fed_nets $net
      }
    }
  }
  report_to eco.txt "puts {Round $round: [llength $fed_nets] nets into the kept cells kept from design repair}"
  if {$eco_pass eq "func"} {
    set test_controls [get_ports {scan_en test_mode}]
    unset_case_analysis $test_controls
    repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
    set_case_analysis 0 $test_controls
  }
  foreach net $fed_nets {
    $net setDoNotTouch 0
  }
  report_to eco.txt {puts "Round $round: [expr {[llength [$block getInsts]] - $cell_count}] cells added by design repair"}
  report_corners eco.txt

  # Repair setup by sizing, swapping and cloning only, then hold
  # repair_timing takes the global routes again on a routed die, so it is
  # kept from rebuffering for the same reason.
  if {$eco_pass eq "func" || $eco_shift_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -verbose
  }

  # Free the kept cells for hold repair, which only adds buffers
  # With every load of a driver kept, it stopped with RSZ-3009 (no loads for
  # a buffer). The kept nets stay untouched.
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  repair_timing -hold -hold_margin $hold_margin -verbose

  # Repair setup again where a hold buffer on a shared driver slowed a path
  # Buffer removal is left out, since it took hold buffers out again.
  foreach inst $kept_cells {
    $inst setDoNotTouch 1
  }
  if {$eco_pass eq "func" || $eco_shift_setup} {
    repair_timing -setup -setup_margin $setup_margin -skip_buffering -skip_buffer_removal -verbose
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  foreach inst $kept_cells {
    $inst setDoNotTouch 0
  }
  report_to eco.txt {puts "Round $round: [expr {[llength [$block getInsts]] - $cell_count}] cells added in all"}
  report_figures "Round $round after repair, changed nets estimated from the global route"

  # Move each new cell that repair put on an SRAM to the SRAM's side
  # Hold repair puts a buffer at the SRAM pin that it delays, on the SRAM's
  # edge, and the legalizer may then take it to a row on the far side, from
  # where its wire must cross the SRAM: the trial run's detailed routing
  # stalled on 28 shorts over u_dnbuf that way. A cell that drives or is
  # driven by the SRAM goes to its pin side, any other to the nearer side.
  set margin [expr {round(2 * $row_height * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] || ![[$inst getMaster] isCore]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach sram [sram_boxes] {
      lassign $sram macro x0 y0 x1 y1 pins_south
      if {$x < $x0 || $x > $x1 || $y < $y0 - $margin || $y > $y1 + $margin} {
        continue
      }
      set south [expr {$y - $y0 < $y1 - $y}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [lsearch -exact [lmap pin [$net getITerms] {$pin getInst}] $macro] >= 0} {
          set south $pins_south
        }
      }
      set height [[$inst getMaster] getHeight]
      $inst setLocation $x [expr {$south ? $y0 - $margin - $height : $y1 + $margin}]
      incr moved
      break
    }
  }
  report_to eco.txt {puts "Round $round: $moved new cells moved off an SRAM to its side"}

  # Legalize new and resized cells only, with the others locked
  set placed_at {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]] && [[$inst getMaster] isCore]} {
      dict set placed_at [$inst getName] [$inst getLocation]
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![cell_changed $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  # Report how far legalization took the new cells from where repair put them
  set far 0
  set farthest 0.0
  dict for {name place} $placed_at {
    lassign $place x0 y0
    lassign [[$block findInst $name] getLocation] x1 y1
    set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $distance)}]
    incr far [expr {$distance > 20.0}]
  }
  report_to eco.txt {puts [format "Round %d: %d new cells, %d moved over 20 um by legalization, the farthest %.1f um" \
    $round [dict size $placed_at] $far $farthest]}

  # Clear the wires of every changed net and route them again
  set touched [touched_nets]
  foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  report_to eco.txt {puts "Round $round: [llength $touched] nets cleared for routing"}
  # Route the changed nets globally, with no overflow left
  # With congestion allowed, changed nets that cross a thin SRAM took guides
  # straight over it, and the detailed router then stalled at 1,072 shorts
  # against its obstruction and the straps above it.
  global_route -end_incremental -congestion_iterations $groute_iterations
  set route_threads_eco [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : $route_threads}]
  set_thread_count $route_threads_eco
  set violations [route_changes]

  # Repair antennas and route again while any remain
  for {set antenna_round 0} {$antenna_round < $droute_antenna_rounds} {incr antenna_round} {
    set antennas [check_antennas -report_file $build_dir/reports/eco_antennas_$antenna_round.txt]
    puts "Antenna violations after ECO routing round $antenna_round: $antennas"
    if {$antennas == 0} {
      break
    }
    repair_antennas $diode_cell -iterations 1 -ratio_margin $antenna_margin
    set violations [route_changes]
  }
  set_thread_count $threads
  global_connect
  report_to eco.txt {puts "Round $round: routing violations $violations, [expr {[clock seconds] - $start}] s"}
  report_to eco.txt {check_antennas -report_file $build_dir/reports/eco_antennas.txt}
  # Count the signal nets with two terminals or more and no wire
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
  }
  report_to eco.txt "puts {Round $round: $unrouted nets left without a wire}"

  # Keep the routed die if the changed nets would not route clean
  # Shorts and opens would fail DRC and LVS, where unrepaired timing only
  # fails timing.
  if {$violations > 0 || $unrouted > 0} {
    report_to eco.txt "puts {Round $round of the $eco_pass pass left $violations routing violations and $unrouted nets without a wire, so it is rejected and the die of the round before kept}"
    if {$round == 1 && $input_stage ne $output_stage} {
      file copy -force $build_dir/$input_stage.odb $build_dir/$output_stage.odb
    }
    break
  }

  write_stage $output_stage
  measure $output_stage "After round $round of the $eco_pass pass" [expr {$round == $eco_rounds}]
}

# Repair hold in shift, in a session of its own on the func pass's die
if {$eco_pass eq "func" && $eco_shift_hold} {
  set ::env(ECO_PASS) shift
  set start [clock seconds]
  set log $build_dir/logs/eco_shift.log
  set failed [catch {exec openroad -no_init -exit $eco_script > $log 2>@1} message]
  unset ::env(ECO_PASS)
  if {$failed} {
    error "the ECO's shift pass failed (see $log): $message"
  }
  puts [exec grep -E {^Round|^(slow|fast) corner} $log]
  puts "Shift pass in [expr {[clock seconds] - $start}] s"
  exit
}

report_to eco.txt {design_is_routed -verbose}
report_to eco.txt {report_design_area}
