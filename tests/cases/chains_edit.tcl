# Bad stitched database for the chain check
source [file dirname [info script]]/../../flow/settings.tcl
read_db $build_dir/7_chains.odb
set block [ord::get_db_block]

proc scan_input {inst} {
  return [$inst findITerm [expr {[[$inst getMaster] getName] eq $::lockup_cell ? "D" : "SCD"}]]
}

proc output {inst} {
  return [[$inst findITerm Q] getNet]
}

# List a chain's flops and lockup latches in shift order, from its scan-in pad
proc chain_cells {chain} {
  set net [[[$::block findInst $::scan_in_pad$chain] findITerm p2c] getNet]
  set cells {}
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [scan_input $inst] eq $iterm} {
        lappend next $inst
      }
    }
    if {[llength $next] == 0} {
      return $cells
    }
    if {[llength $next] > 1 || [llength $cells] > 100000} {
      error "chain $chain is not a single path"
    }
    lappend cells [lindex $next 0]
    set net [output [lindex $next 0]]
  }
}

proc rewire {inst net} {
  set iterm [scan_input $inst]
  $iterm disconnect
  $iterm connect $net
}

# Move the middle flop of one chain to the middle of another
proc move_flop {from to} {
  set source [chain_cells $from]
  set target [chain_cells $to]
  set index [expr {[llength $source] / 2}]
  set flop [lindex $source $index]
  if {[[$flop getMaster] getName] eq $::lockup_cell} {
    error "the middle of chain $from is a lockup latch"
  }
  rewire [lindex $source $index+1] [[scan_input $flop] getNet]
  set index [expr {[llength $target] / 2}]
  rewire $flop [output [lindex $target $index]]
  rewire [lindex $target $index+1] [output $flop]
  puts "Moved [$flop getName] from chain $from to chain $to"
}

# Move a chain's first synchronizer stage to the end of the chain
proc sync_to_end {chain} {
  set cells [chain_cells $chain]
  set index [lsearch -glob [lmap cell [lrange $cells 0 end-1] {$cell getName}] $::sync_first_stage]
  if {$index < 0} {
    error "chain $chain holds no synchronizer stage before its end"
  }
  set flop [lindex $cells $index]
  set last [lindex $cells end]
  set end_pin {}
  foreach iterm [[output $last] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A1"} {
      set end_pin $iterm
    }
  }
  rewire [lindex $cells $index+1] [[scan_input $flop] getNet]
  rewire $flop [output $last]
  $end_pin disconnect
  $end_pin connect [output $flop]
  puts "Moved [$flop getName] to the end of chain $chain"
}

# Find two chains of equal length
proc equal_chains {} {
  set seen {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set length [llength [chain_cells $chain]]
    if {[dict exists $seen $length]} {
      return [list [dict get $seen $length] $chain]
    }
    dict set seen $length $chain
  }
  error "no two chains of equal length"
}

# Apply the case and write the database
puts "Editing with $::env(CHAINS_EDIT)"
source $::env(CHAINS_EDIT)
write_db $::env(CHAINS_OUTPUT)
