# Placement gate for CI
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/rules.tcl
read_stage 6_place
set block [ord::get_db_block]
set failures {}

# Read the constraints and catch every object that they fail to match
utl::teeStringBegin
read_sdc $::env(FUNC_SDC)
set sdc_log [utl::teeStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*} $sdc_log]
if {$unmatched > 0} {
  lappend failures "$unmatched warnings while reading $::env(FUNC_SDC)"
}

# Count unconstrained endpoints
# A port wired to the PHY alone is one of its analog lane pads, which has no
# timing arc by design, and is listed but not counted.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set setup_log [utl::teeStringEnd]
set unconstrained 0
set analog {}
set listing 0
foreach line [split $setup_log \n] {
  if {[regexp {There (?:are|is) [0-9]+ unconstrained endpoints?} $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^  (\S+)$} $line - endpoint]} {
    set listing [expr {$listing && [string match "  *" $line]}]
    continue
  }
  set bterm [$block findBTerm $endpoint]
  set phy_only 0
  if {$bterm ne "NULL"} {
    set iterms [[$bterm getNet] getITerms]
    set phy_only [expr {[llength $iterms] == 1 && [[[lindex $iterms 0] getInst] getName] eq "u_phy"}]
  }
  if {$phy_only} {
    lappend analog $endpoint
  } else {
    incr unconstrained
  }
}
if {[llength $analog] > 0} {
  puts "Analog PHY pads without timing arcs: [join $analog]"
}
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}

# Check the SRAMs and the PHY against the floorplan rules
foreach rule [concat \
  [check_sram_places $block $site_width $row_height] \
  [check_pin_channels $block $min_channel] \
  [check_open_width $block $row_height]] {
  lappend failures "macro: $rule"
}
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro: [$inst getName] leaves the die"
  }
}

# Check that every supply pin is on a net and every supply net reaches the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/reports/grid_$net.rpt} message]} {
    lappend failures "power grid $net: $message"
  }
}

# Report and fail on any finding
foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  error "placement gate: [llength $failures] failures"
}
puts "PASS placement gate: constraints matched, every endpoint constrained, macros legal, supplies connected"
