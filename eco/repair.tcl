# ECO repair stage
# Runs the frozen ECO stage, flow/eco.tcl, on the patched die with the
# cells that it adds named apart. Release 1.2's own ECO stage already made
# its eco_drive_<round>_<n> buffers on the start die, so the same names
# would collide from round 1 on. The script's measuring and shift sessions
# run this file again, and so get the same names.
#
# Each round's legalization also keeps release 1.2's cells where they are.
# The frozen stage locks only the cells that its repair left unchanged, so a
# start cell that repair sized up, and which no longer fits on its own
# sites, would be moved, and the ECO keeps release 1.2's placement and
# clock tree ([frozen] in signoff/sshub_eco.toml). Ahead of legalization,
# eco_keep_start_cells gives such a cell its start master back, gives every
# start clock buffer its start master back, and locks every start cell; the
# round's route and the next round's repair then work from there.
#
# Each round's cleared nets also move to new nets ahead of the incremental
# global route, which routes only nets made after it starts, and take their
# names back once routing is over (eco_refresh_nets, eco_restore_names).
set frozen_script [file normalize [file dirname [info script]]/../flow/eco.tcl]
set channel [open $frozen_script r]
set frozen_text [read $channel]
close $channel

# Read the start cells' masters, which the patch step wrote
proc eco_start_masters {} {
  if {![info exists ::eco_start_masters]} {
    set path $::build_dir/eco_start_cells.txt
    if {![file exists $path]} {
      error "no list of the start cells at $path"
    }
    set channel [open $path r]
    set ::eco_start_masters [dict create]
    # Split on spaces: cell names hold backslashes, which a Tcl list drops
    foreach line [split [read $channel] "\n"] {
      set fields [split [string trim $line] " "]
      if {[llength $fields] == 2} {
        dict set ::eco_start_masters {*}$fields
      } elseif {$line ne ""} {
        error "unparsed line in $path: $line"
      }
    }
    close $channel
    if {![dict size $::eco_start_masters]} {
      error "the list of the start cells at $path is empty"
    }
  }
  return $::eco_start_masters
}

# Whether a cell overlaps another placed cell of its row or leaves the row
proc eco_overlaps {inst rows} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set row [dict get $rows [$box yMin]]
  if {$x0 < [lindex $row 0] || $x1 > [lindex $row 1]} {
    return 1
  }
  foreach other [lindex $row 2] {
    lassign $other ox0 ox1 name
    if {$name ne [$inst getName] && $ox0 < $x1 && $x0 < $ox1} {
      return 1
    }
  }
  return 0
}

proc eco_keep_start_cells {} {
  upvar #0 locked locked
  set masters [eco_start_masters]
  set db [ord::get_db]
  # Each row's extent and its placed core cells
  set rows [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    if {[dict exists $rows $y]} {
      lassign [dict get $rows $y] x0 x1 cells
      dict set rows $y [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}] $cells]
    } else {
      dict set rows $y [list [$box xMin] [$box xMax] {}]
    }
  }
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {[dict exists $rows $y]} {
      lassign [dict get $rows $y] x0 x1 cells
      lappend cells [list [$box xMin] [$box xMax] [$inst getName]]
      dict set rows $y [list $x0 $x1 $cells]
    }
  }
  set kept 0
  set undone {}
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      continue
    }
    incr count
    set start [dict get $masters $name]
    set master [[$inst getMaster] getName]
    if {$master ne $start} {
      set output [$inst findITerm X]
      set clock [expr {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"}]
      if {$clock || ![dict exists $rows [[$inst getBBox] yMin]] || [eco_overlaps $inst $rows]} {
        $inst swapMaster [$db findMaster $start]
        lappend undone "$name $master"
      } else {
        incr kept
      }
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {$count != [dict size $masters]} {
    error "[expr {[dict size $masters] - $count}] start cells are missing from the die"
  }
  report_to eco.txt "puts {Round $::round: start cells locked: $count; sized up in place: $kept; given their start master back: [llength $undone] ($undone)}"
}

# Move each cleared net's pins to a new net ahead of the incremental route
# The incremental global route routes only nets made after it starts: a net
# whose pins change inside it keeps its old guides (seen in the patch step
# on the start net _057178_), and the detailed router then leaves its guides
# to reach a new pin. The new nets take the old names once routing is over.
proc eco_refresh_nets {names} {
  set ::eco_fresh_names {}
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} {
      continue
    }
    set fresh [odb::dbNet_create $::block eco_oc_fresh_[incr ::eco_fresh_count]]
    $fresh setSigType [$net getSigType]
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      $fresh setNonDefaultRule $rule
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    lappend ::eco_fresh_names [list $fresh $name]
  }
  report_to eco.txt "puts {Round $::round: [llength $::eco_fresh_names] of [llength $names] cleared nets moved to new nets for the incremental route}"
}

proc eco_restore_names {} {
  foreach pair $::eco_fresh_names {
    lassign $pair fresh name
    set old [$::block findNet $name]
    if {$old ne "NULL"} {
      if {[llength [$old getITerms]] || [llength [$old getBTerms]]} {
        error "net $name still has pins after its move to [$fresh getName]"
      }
      odb::dbNet_destroy $old
    }
    $fresh rename $name
  }
  set ::eco_fresh_names {}
}

set legalize "\n  detailed_placement\n"
set end_route "\n  global_route -end_incremental -congestion_iterations \$groute_iterations\n"
set routed "\n  set_thread_count \$threads\n  global_connect\n"
proc eco_count {text whole} {
  set count 0
  set at 0
  while {[set at [string first $text $whole $at]] >= 0} {
    incr count
    incr at [string length $text]
  }
  return $count
}
foreach {text what} [list $legalize legalize $end_route "end the incremental route" $routed "end routing"] {
  if {[eco_count $text $frozen_text] != 1} {
    error "the frozen ECO stage does not $what at one place"
  }
}
set names [list {[file dirname [info script]]} [file dirname $frozen_script] \
  {"eco_drive_"} {"eco_oc_drive_"} {"eco_drive_shift_"} {"eco_oc_drive_shift_"} \
  {string match eco_drive_*} {string match eco_*drive_*} {]_split} {]_oc_split} \
  $legalize "\n  eco_keep_start_cells$legalize" \
  $end_route "\n  eco_refresh_nets \$touched$end_route" \
  $routed "\n  eco_restore_names$routed"]
set frozen_text [string map $names $frozen_text]
eval $frozen_text
