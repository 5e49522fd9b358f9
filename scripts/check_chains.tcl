# Scan chain check
set flow_dir [file normalize [file dirname [info script]]/../flow]
source $flow_dir/settings.tcl

# Override settings from CHECK_SETTINGS, as the bad cases do
if {[info exists ::env(CHECK_SETTINGS)]} {
  source $::env(CHECK_SETTINGS)
}

# Read the stitched database, or CHECK_DB
set source $build_dir/7_chains.odb
if {[info exists ::env(CHECK_DB)]} {
  set source $::env(CHECK_DB)
}
read_db $source
set block [ord::get_db_block]
puts "Checking $source"

# Targets of the specification, which the settings must follow
set target_chains 4
set in_port port_oc_n
set out_port port_pwr_en
set clock_port jtag_tck
set mode_port test_mode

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

# Find the pad on a port, or NULL
proc port_pad {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return NULL
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Find the net on a pad's core-side pin, or NULL
proc core_net {pad pin} {
  if {$pad eq "NULL" || [set iterm [$pad findITerm $pin]] eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf_\d+|dlygate\w+)$} [[$inst getMaster] getName]]
}

# Follow a net back through buffers to the net that feeds them
proc source_net {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc is_lockup {inst} {
  return [expr {[[$inst getMaster] getName] eq $::lockup_cell}]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

# Return the scan inputs and lockup latch inputs that a net feeds through buffers
proc chain_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    if {$current eq "NULL" || [dict exists $seen $current]} {
      continue
    }
    dict set seen $current 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SCD" && [is_scan_flop $inst]) || ($pin eq "D" && [is_lockup $inst])} {
        lappend sinks $inst
      } elseif {[is_buffer $inst]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  return $sinks
}

# Return the chain cell that drives a scan input, passing lockup latches, or NULL
proc chain_source {inst} {
  set pin [expr {[is_lockup $inst] ? "D" : "SCD"}]
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [source_net [[$inst findITerm $pin] getNet]]
    if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {![is_lockup $inst]} {
      return [expr {[is_scan_flop $inst] ? $inst : "NULL"}]
    }
    set pin D
  }
  return NULL
}

# Core-side nets of the test clock and test mode pads
set tck_net [core_net [port_pad $clock_port] p2c]
set mode_net [core_net [port_pad $mode_port] p2c]

# Find the test clock mux behind a clock pin, through buffers and clock gates
# A root is a two-input mux that selects TCK on its A1 input under test_mode.
# Anything else is returned as a problem, prefixed with "!".
proc clock_root {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set visited {}
  while {![dict exists $::clock_roots $net]} {
    lappend visited $net
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || [llength $visited] > 64} {
      set root "!the clock of [$inst getName] has no driver on [expr {$net eq "NULL" ? "its pin" : [$net getName]}]"
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match sg13g2_slgcp_* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[is_buffer $source]} {
      set net [[$source findITerm A] getNet]
    } elseif {[string match sg13g2_mux2_* $master] && [source_net [[$source findITerm A1] getNet]] eq $::tck_net
        && $::mode_net ne "NULL" && [source_net [[$source findITerm S] getNet]] eq $::mode_net} {
      set root [$source getName]
      break
    } else {
      set root "!the clock of [$inst getName] comes from $master [$source getName], not a TCK mux"
      break
    }
  }
  if {[dict exists $::clock_roots $net]} {
    set root [dict get $::clock_roots $net]
  }
  foreach net $visited {
    if {$net ne "NULL"} {
      dict set ::clock_roots $net $root
    }
  }
  return $root
}
set clock_roots {}

# Settings: the number of chains and their pads
set problems {}
if {$scan_chains != $target_chains} {
  lappend problems "scan_chains is $scan_chains, the target is $target_chains"
}
judge "chain count" $problems "(scan_chains $scan_chains)"

set problems {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  foreach {prefix port} [list $scan_in_pad $in_port $scan_out_pad $out_port] {
    set pad [port_pad $port\[$chain\]]
    if {$pad eq "NULL"} {
      lappend problems "$port\[$chain\] has no pad"
    } elseif {[$pad getName] ne "$prefix$chain"} {
      lappend problems "$prefix$chain is not the pad of $port\[$chain\], [$pad getName] is"
    }
  }
}
judge "chain pads" $problems "(scan_in_pad $scan_in_pad, scan_out_pad $scan_out_pad)"

# Trace each chain from its scan-in pad to the test-mode mux at its scan-out pad
set end_problems {}
set clock_problems {}
set on_chain {}
set lengths {}
set latches 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set in_pad [port_pad $in_port\[$chain\]]
  set out_pad [port_pad $out_port\[$chain\]]
  set net [core_net $in_pad p2c]
  if {$net eq "NULL"} {
    lappend end_problems "chain $chain has no scan-in net at $in_port\[$chain\]"
    lappend lengths 0
    continue
  }
  set last "the pad of $in_port\[$chain\]"
  set flops 0
  set lockups 0
  set root {}
  set latch_root {}
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] == 0} {
      break
    }
    if {[llength $sinks] > 1} {
      lappend end_problems "chain $chain forks after $last into [join [lmap inst $sinks {$inst getName}] {, }]"
      break
    }
    set inst [lindex $sinks 0]
    if {[dict exists $on_chain $inst]} {
      lappend end_problems "chain $chain returns to [$inst getName] of chain [dict get $on_chain $inst]"
      break
    }
    dict set on_chain $inst $chain

    # Check the clock root against the cell before, across a lockup latch
    if {[is_lockup $inst]} {
      incr lockups
      if {[string match $sync_first_stage $last]} {
        lappend end_problems "chain $chain hands synchronizer stage $last to [$inst getName]"
      }
      set latch_root [clock_root $inst GATE_N]
      if {[string index $latch_root 0] eq "!"} {
        lappend clock_problems [string range $latch_root 1 end]
      } elseif {$root ne {} && $latch_root ne $root} {
        lappend clock_problems "[$inst getName] is clocked from $latch_root, the flop before it from $root"
      }
    } else {
      incr flops
      set flop_root [clock_root $inst CLK]
      if {[string index $flop_root 0] eq "!"} {
        lappend clock_problems [string range $flop_root 1 end]
      } elseif {$root ne {} && $flop_root ne $root && $latch_root eq {}} {
        lappend clock_problems "no lockup latch between $last on $root and [$inst getName] on $flop_root"
      }
      set root $flop_root
      set latch_root {}
    }
    set last [$inst getName]
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }

  # Check the end: the mux on the scan-out pad, its A1 on the chain, its select on test_mode
  set pad_net [source_net [core_net $out_pad c2p]]
  set mux NULL
  if {$pad_net ne "NULL" && [set driver [$pad_net getFirstOutput]] ne "NULL"
      && [string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    set mux [$driver getInst]
  }
  if {$mux eq "NULL"} {
    lappend end_problems "no mux drives the pad of $out_port\[$chain\]"
  } elseif {$net eq "NULL" || [source_net [[$mux findITerm A1] getNet]] ne $net} {
    lappend end_problems "chain $chain ends after $last, not at $out_port\[$chain\]"
  } elseif {[string match $sync_first_stage $last]} {
    lappend end_problems "chain $chain ends on synchronizer stage $last"
  } elseif {$mode_net eq "NULL" || [source_net [[$mux findITerm S] getNet]] ne $mode_net} {
    lappend end_problems "[$mux getName] at $out_port\[$chain\] is not selected by $mode_port"
  }
  puts "Chain $chain from $in_port\[$chain\] to $out_port\[$chain\]: $flops flops, $lockups lockup [expr {$lockups == 1 ? "latch" : "latches"}]"
  lappend lengths $flops
  incr latches $lockups
}
judge "chain ends" $end_problems "($target_chains chains from $in_port to $out_port)"

# Every scan flop on a chain
set problems {}
set off_chain {}
set scanned 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr scanned
    if {![dict exists $on_chain $inst]} {
      lappend off_chain $inst
    }
  }
}
if {$scanned == 0} {
  lappend problems "no scan flops"
}
if {[llength $off_chain] > 0} {
  lappend problems "[llength $off_chain] of $scanned scan flops on no chain, among them [[lindex $off_chain 0] getName]"
}
foreach lockup [$block getInsts] {
  if {[is_lockup $lockup] && ![dict exists $on_chain $lockup]} {
    lappend problems "lockup latch [$lockup getName] on no chain"
  }
}
judge "chain flops" $problems "($scanned scan flops, [dict size $on_chain] cells on chains)"

# Loops among the flops on no chain, each flop walked back along its scan input
set problems {}
set walked {}
foreach start $off_chain {
  set path {}
  set inst $start
  while {$inst ne "NULL" && ![dict exists $walked $inst] && ![dict exists $on_chain $inst]} {
    dict set walked $inst $start
    lappend path $inst
    set inst [chain_source $inst]
  }
  if {$inst ne "NULL" && [dict exists $walked $inst] && [dict get $walked $inst] eq $start} {
    set loop [lrange $path [lsearch -exact $path $inst] end]
    lappend problems "loop through [$inst getName] ([llength $loop] flops)"
  }
}
judge "chain loops" $problems

# Lengths within one flop of each other
set problems {}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {0 in $lengths} {
  lappend problems "chain [lsearch $lengths 0] holds no flop"
} elseif {$spread > 1} {
  lappend problems "lengths [join $lengths {, }] differ by $spread flops"
}
judge "chain balance" $problems "([join $lengths {, }] flops)"

if {[dict size $on_chain] == 0} {
  lappend clock_problems "no clock checked, since no chain holds a cell"
}
judge "chain clocks" $clock_problems \
  "(shifted from $clock_port, $latches lockup [expr {$latches == 1 ? "latch" : "latches"}])"

# Summarize
set failed [llength [lsearch -all -index 0 $results FAIL]]
puts "Chain check: [llength $results] checks, $failed failed"
if {$failed > 0} {
  exit 1
}
