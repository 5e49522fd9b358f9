# Clock insertion delay, skew and port spread

# Database, constraints and modes, the placed database by default
set repo_dir [file normalize [file dirname [info script]]/..]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set db $repo_dir/build/flow/6_place.odb
if {[info exists ::env(CLOCKS_DB)]} {
  set db [file normalize $::env(CLOCKS_DB)]
}
set sdc_dir $repo_dir/constraints
if {[info exists ::env(CLOCKS_SDC_DIR)]} {
  set sdc_dir [file normalize $::env(CLOCKS_SDC_DIR)]
}
set modes {func shift mbist}
if {[info exists ::env(CLOCKS_MODES)]} {
  set modes $::env(CLOCKS_MODES)
}
set ideal [expr {[info exists ::env(CLOCKS_IDEAL)] && $::env(CLOCKS_IDEAL)}]

# Clocks that must reach registers in each mode. In shift the test clock
# muxes hand every register to TCK, so PCLK reaches only the PHY and SCK none.
set clock_names {PCLK SCK TCK}
set clocked {func {PCLK SCK TCK} mbist {PCLK SCK TCK} shift {TCK}}
set port_rule_ns 1.5

# Slew at the clock pins of the clock gates, with extracted parasitics
# Sign-off's clocks check holds clock pins to 150 ps at the typical corner,
# and the gates' clock pins are not among the pins that it counts. The same
# limit is applied to them here, and their slow-corner figure is reported.
set gate_slew_rule_ps 150.0
set gate_slew_corner typ

# Each corner's views: cells, pads, SRAMs, PHY
set libs(slow) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $repo_dir/views/phy/usb_ss_phy_slow_1p08V_125C.lib]
set libs(typ) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
  $repo_dir/views/phy/usb_ss_phy_typ_1p20V_25C.lib]
set libs(fast) [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $repo_dir/views/phy/usb_ss_phy_fast_1p32V_m40C.lib]

# Late arrival in ns of each clock's rising edge at a register clock pin
# Every register of the kit and the SRAMs takes the rising edge of its clock pin.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set mean [expr {$sum / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $mean $high]
}

# Measure one mode at one corner, in a session of its own
if {[info exists ::env(CLOCKS_MODE)]} {
  set mode $::env(CLOCKS_MODE)
  set corner $::env(CLOCKS_CORNER)
  foreach lib $libs($corner) {
    read_liberty $lib
  }
  read_db $db
  set ::clock_tree_built [expr {!$ideal}]
  read_sdc $sdc_dir/sshub_$mode.sdc
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  if {[info exists ::env(CLOCKS_SPEF)]} {
    set spef [glob -nocomplain $::env(CLOCKS_SPEF)/${corner}_*.spef]
    if {[llength $spef] != 1} {
      puts "ERROR no single $corner SPEF in $::env(CLOCKS_SPEF)"
      exit 1
    }
    read_spef [lindex $spef 0]
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max

  # Find the registers that a timed path joins to a board pin
  set port_registers {}
  set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }
  set paths [find_timing_paths -to [all_outputs] -path_delay max \
               -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
  foreach path $paths {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }

  # Collect the arrivals at every register clock pin, by clock
  # The PHY's refclk pin feeds its PLL and is the source of PCLK's tree, not a sink.
  set all {}
  set ports {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] eq "usb_ss_phy"} {
      continue
    }
    set on_port [dict exists $port_registers [get_full_name [$pin instance]]]
    dict for {clock time} [arrivals $pin] {
      dict lappend all $clock $time
      if {$on_port} {
        dict lappend ports $clock $time
      }
    }
  }

  # Report the worst slew at a clock gate's clock pin
  if {!$ideal && [info exists ::env(CLOCKS_SPEF)]} {
    set gates 0
    set worst -1.0
    set worst_pin -
    foreach cell [get_cells *] {
      if {![string match sg13g2_slgcp* [get_property $cell ref_name]]} {
        continue
      }
      set pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
      set slew [get_property $pin slew_max]
      incr gates
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
    }
    puts [format "RESULT %s %s gate_slew %d %.1f %s" $mode $corner $gates [expr {$worst * 1000.0}] $worst_pin]
  }

  # Report the PHY's pclk pin, where the PCLK tree starts
  set source_time [dict get [arrivals [get_pins u_phy/pclk]] PCLK]
  puts [format "RESULT %s %s pclk_pin %.3f" $mode $corner $source_time]

  # Report each clock
  foreach name $::clock_names {
    if {[llength [get_clocks -quiet $name]] == 0} {
      puts "RESULT $mode $corner $name missing"
      continue
    }
    if {![dict exists $all $name]} {
      puts "RESULT $mode $corner $name none"
      continue
    }
    lassign [stats [dict get $all $name]] low mean high
    set line [format "RESULT %s %s %s %d %.3f %.3f %.3f %.3f" $mode $corner $name \
                [llength [dict get $all $name]] $low $mean $high [expr {$high - $low}]]
    if {[dict exists $ports $name]} {
      lassign [stats [dict get $ports $name]] port_low port_mean port_high
      set spread [expr {max($port_high - $port_mean, $port_mean - $port_low)}]
      append line [format " %d %.3f %.3f" [llength [dict get $ports $name]] $port_mean $spread]
    } else {
      append line " 0 - -"
    }
    puts $line
  }
  exit 0
}

# Run each mode at each corner and gather the results
set source [expr {$ideal ? "ideal clocks" : "propagated clocks"}]
set extraction [expr {[info exists ::env(CLOCKS_SPEF)] ? "parasitics from $::env(CLOCKS_SPEF)" : "estimated parasitics"}]
puts "Clocks of $db, $source, $extraction"
if {![file exists $db]} {
  puts "CLOCKS FAIL: $db is missing"
  exit 1
}
set results {}
set pclk_pins {}
set gate_slews {}
set problems {}
foreach mode $modes {
  if {![file exists $sdc_dir/sshub_$mode.sdc]} {
    lappend problems "$mode: $sdc_dir/sshub_$mode.sdc is missing"
    continue
  }
  foreach corner {slow typ fast} {
    puts "Measuring $mode at the $corner corner"
    set ::env(CLOCKS_MODE) $mode
    set ::env(CLOCKS_CORNER) $corner
    set channel [open "|openroad -no_init -no_splash -exit [info script] 2>@1" r]
    set found 0
    while {[gets $channel line] >= 0} {
      if {[string match "RESULT * gate_slew *" $line]} {
        dict set gate_slews "[lindex $line 1] [lindex $line 2]" [lrange $line 4 end]
      } elseif {[string match "RESULT * pclk_pin *" $line]} {
        dict set pclk_pins "[lindex $line 1] [lindex $line 2]" [lindex $line 4]
      } elseif {[string match "RESULT *" $line]} {
        lappend results [lrange $line 1 end]
        incr found
      } elseif {[regexp {^(Error|\[ERROR)} $line]} {
        puts "  $line"
      }
    }
    if {[catch {close $channel}] || $found != [llength $clock_names]} {
      lappend problems "$mode $corner: the measuring session failed"
    }
  }
}

# Print the table
puts [format "%-6s %-5s %-5s %8s %8s %8s %8s %8s %6s %9s %8s" \
        mode corner clock registers min mean max skew ports port_mean spread]
foreach result $results {
  lassign $result mode corner clock count low mean high skew port_count port_mean spread
  set expected [expr {$clock in [dict get $clocked $mode]}]
  if {$count eq "missing"} {
    lappend problems "$mode $corner: clock $clock is not defined"
    puts [format "%-6s %-5s %-5s  not defined" $mode $corner $clock]
    continue
  }
  if {$count eq "none"} {
    if {$expected} {
      lappend problems "$mode $corner: clock $clock reaches no register"
    }
    puts [format "%-6s %-5s %-5s  no registers%s" $mode $corner $clock \
            [expr {$expected ? "" : " (none expected)"}]]
    continue
  }
  set note ""
  if {$mode eq "shift" && $spread ne "-" && $spread > $port_rule_ns} {
    set note " over $port_rule_ns ns"
  }
  puts [format "%-6s %-5s %-5s %8d %8.3f %8.3f %8.3f %8.3f %6s %9s %8s%s" \
          $mode $corner $clock $count $low $mean $high $skew $port_count $port_mean $spread $note]
}
dict for {key time} $pclk_pins {
  puts [format "%-12s PHY pclk pin at %.3f ns, so the PCLK tree's mean insertion is the mean above less this" $key $time]
}
puts "Times in ns: latest arrival of the rising edge at each register clock pin, ports are"
puts "registers on a timed path from or to a board pin, spread is their largest distance from their mean."
if {!$ideal && [info exists ::env(CLOCKS_SPEF)]} {
  foreach mode $modes {
    foreach corner {slow typ fast} {
      if {![dict exists $gate_slews "$mode $corner"]} {
        lappend problems "$mode $corner: no slew read at the clock gates"
        continue
      }
      lassign [dict get $gate_slews "$mode $corner"] gates worst pin
      if {$gates == 0} {
        lappend problems "$mode $corner: no clock gate found"
        continue
      }
      set note ""
      if {$corner eq $gate_slew_corner && $worst > $gate_slew_rule_ps} {
        set note " over $gate_slew_rule_ps ps"
        lappend problems "$mode $corner: clock gate slew $worst ps at $pin"
      }
      puts [format "%-6s %-5s clock gates %d, worst clock pin slew %.1f ps at %s%s" $mode $corner $gates $worst $pin $note]
    }
  }
  puts "Clock gates are held to $gate_slew_rule_ps ps at the $gate_slew_corner corner, as sign-off holds register clock pins."
} else {
  puts "Clock gate slew is not read: it needs propagated clocks and extracted parasitics."
}
if {$ideal} {
  puts "With ideal clocks the times are delays through clock nets that have no tree yet, not insertion delays."
}

foreach problem $problems {
  puts "ERROR $problem"
}
if {[llength $problems] > 0} {
  puts "CLOCKS FAIL: [llength $problems] problems"
  exit 1
}
puts "CLOCKS PASS: every expected clock reaches registers in modes $modes at the slow, typical and fast corners"
