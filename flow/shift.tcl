# Shift-mode balance of TCK and hold repair
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/corners.tcl
read_stage_corners 8_cts
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
read_repair_sdc $::env(SHIFT_SDC)
set_layer_rules
set_dont_use $dont_use_cells
estimate_parasitics -placement
file delete $build_dir/reports/shift.txt

# Name the branch of TCK that reaches a clock pin: the TAP's own branch or
# one of the clock muxes, traced back through buffers, inverters, delay
# cells and clock gates
set branch_roots {u_tck_tap_root TAP u_core.u_pclk_mux.u_cell PCLK u_core.u_sck_mux.u_cell SCK}
set net_branches {}

proc branch {inst} {
  set net NULL
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK}} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL"} {
    error "no clock pin found on [$inst getName]"
  }
  set visited {}
  while {![dict exists $::net_branches $net]} {
    lappend visited $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength $visited] > 64} {
      error "no TCK branch found for [$inst getName]"
    }
    set source [$driver getInst]
    if {[dict exists $::branch_roots [$source getName]]} {
      dict set ::net_branches $net [dict get $::branch_roots [$source getName]]
      break
    }
    set input [expr {[$source findITerm CLK] ne "NULL" ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  set found [dict get $::net_branches $net]
  foreach net $visited {
    dict set ::net_branches $net $found
  }
  return $found
}

# Return the late TCK arrival at a clock pin, from the edge that clocks it
proc latency {pin corner} {
  set late {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] - scene clock mark]} {
      continue
    }
    if {$scene ne $corner || $clock ne "TCK"} {
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock TCK] time $edge]) * 1e9}]
    set late [expr {$late eq {} ? $time : max($late, $time)}]
  }
  $paths finish
  return $late
}

# Return the mean TCK arrival of each branch and of all registers
proc branch_means {corner} {
  sta::worst_slack_cmd max
  set sums {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] eq "usb_ss_phy"} {
      continue
    }
    set time [latency $pin $corner]
    if {$time eq {}} {
      continue
    }
    foreach key [list [branch $inst] all] {
      dict lappend sums $key $time
    }
  }
  set means {}
  dict for {key times} $sums {
    dict set means $key [list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $means
}

proc report_branches {label} {
  report_to shift.txt "puts {$label}"
  foreach corner {slow fast} {
    dict for {key entry} [branch_means $corner] {
      lassign $entry count mean low high
      report_to shift.txt "puts {[format {  %-4s %-4s %6d registers, TCK arrival mean %.3f, min %.3f, max %.3f ns} $corner $key $count $mean $low $high]}"
    }
  }
}

# Delay the TAP's branch and the SCK mux's TCK input to the PCLK tree
# In shift every register is on a port path through scan_en, so all of
# them must sit near the mean arrival, which the PCLK tree sets.
report_branches "TCK arrivals before balancing"
set balance_master [$db findMaster $balance_cell]
set targets [list TAP [[$block findInst u_tck_tap_root] findITerm A] SCK [[$block findInst u_core.u_sck_mux.u_cell] findITerm A1]]
foreach {key iterm} $targets {
  for {set count 0} {$count < 12} {incr count} {
    set means [branch_means slow]
    set gap [expr {[lindex [dict get $means PCLK] 1] - [lindex [dict get $means $key] 1]}]
    if {$gap < 0.35} {
      break
    }
    set name u_tck_balance_[string tolower $key]_$count
    set delay [odb::dbInst_create $block $balance_master $name]
    $delay setLocation {*}[[$iterm getInst] getLocation]
    $delay setPlacementStatus PLACED
    set upstream [$iterm getNet]
    set downstream [odb::dbNet_create $block ${name}_out]
    $iterm disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm X] connect $downstream
    $iterm connect $downstream
    estimate_parasitics -placement
  }
  puts [format "%s branch: %d delay cells, mean arrival %.3f ns before the PCLK tree" $key $count $gap]
}
detailed_placement
global_connect
estimate_parasitics -placement
report_branches "TCK arrivals after balancing"

# Repair hold in shift and capture at both corners
report_to shift.txt {puts "Shift mode before hold repair"}
report_corners shift.txt
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_to shift.txt {puts "Shift mode after hold repair"}
report_corners shift.txt
report_to shift.txt {report_checks -path_delay min -group_path_count 3 -scenes fast}

write_stage 9_shift
