# Clock nets near the PCLK tree's leaves whose loads lie on both sides of an SRAM
#
# Run as: STRADDLE_DB=<database> openroad -no_init -exit scripts/report_clock_straddle.tcl
#
# Reads the nets that the leaves (u_pclk_l1_*, u_pclk_lg*), the level-2
# buffers (u_pclk_l2_*) and the buffers beside the clock gates (*_drive)
# drive. A net straddles an SRAM when it has a load below the SRAM and one
# above it, each within the SRAM's width and past its edge: such a net runs
# round or over the SRAM. Prints each such net with its SRAM, then the
# count, and stops with an error when it finds no tree nets at all.
if {![info exists ::env(STRADDLE_DB)]} {
  puts "ERROR STRADDLE_DB is not set"
  exit 1
}
read_db $::env(STRADDLE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match RM_IHPSG13* [[$inst getMaster] getName]]} {
    lappend srams $inst
  }
}
if {![llength $srams]} {
  puts "ERROR no SRAM in the database"
  exit 1
}

set checked 0
set straddling 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match u_pclk_l1_* $name] && ![string match u_pclk_lg* $name] &&
      ![string match u_pclk_l2_* $name] && ![string match *_drive $name]} {
    continue
  }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set net [$output getNet]
  incr checked
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      set box [[$iterm getInst] getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach sram $srams {
    set box [$sram getBBox]
    set below 0
    set above 0
    foreach point $points {
      lassign $point x y
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      if {$y < [$box yMin]} {
        incr below
      } elseif {$y > [$box yMax]} {
        incr above
      }
    }
    if {$below && $above} {
      incr straddling
      puts [format "straddles %s: %s (%s), %d loads, %d below and %d above within its width" \
              [$sram getName] [$net getName] $name [llength $points] $below $above]
      break
    }
  }
}
if {!$checked} {
  puts "ERROR no PCLK leaf, level-2 or gate buffer found"
  exit 1
}
puts "Clock nets read: $checked; straddling an SRAM: $straddling"
