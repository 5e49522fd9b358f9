# Clock tree figures at the tree stage

# Database to read, the tree stage's by default
set repo_dir [file normalize [file dirname [info script]]/..]
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set db $repo_dir/build/flow/8_cts.odb
if {[info exists ::env(TREE_DB)]} {
  set db [file normalize $::env(TREE_DB)]
}
foreach lib [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $kit_dir/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib \
  $repo_dir/views/phy/usb_ss_phy_slow_1p08V_125C.lib] {
  read_liberty $lib
}
read_db $db
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/sshub_func.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# Placement parasitics, or a SPEF of the slow corner where TREE_SPEF names one
if {[info exists ::env(TREE_SPEF)]} {
  read_spef $::env(TREE_SPEF)
  set parasitics "parasitics from $::env(TREE_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
sta::worst_slack_cmd max
set block [ord::get_db_block]

# Collect the late PCLK arrival at each register and SRAM clock pin
puts "Reading PCLK arrivals at the slow corner, $parasitics"
set classes {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$pin instance]
  set master [get_property $inst ref_name]
  if {$master eq "usb_ss_phy"} {
    continue
  }
  set late {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ PCLK \^ \(clock prop\)} [$path tag]]} {
      set time [expr {[$path arrival] * 1e9}]
      set late [expr {$late eq {} ? $time : max($late, $time)}]
    }
  }
  $paths finish
  if {$late eq {}} {
    continue
  }
  # Sort the pin into SRAM, gated or free by what drives its tree
  set class free
  if {[string match RM_IHPSG13_* $master]} {
    set class sram
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      set driver_master [[$driver getMaster] getName]
      if {$driver_master eq "sg13g2_slgcp_1"} {
        set class gated
        break
      }
      if {![string match sg13g2_buf_* $driver_master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  dict lappend classes $class $late
  dict lappend classes all $late
}
sta::redirect_string_begin
report_arrival [get_pins u_phy/pclk]
set text [sta::redirect_string_end]
if {![regexp {\(PCLK \^\) r [0-9.]+:([0-9.]+)} $text - source]} {
  puts "ERROR no PCLK arrival at u_phy/pclk: $text"
  exit 1
}
puts "PHY pclk pin at $source ns; figures below are after refclk"

proc percentile {sorted fraction} {
  return [lindex $sorted [expr {min([llength $sorted] - 1, int([llength $sorted] * $fraction))}]]
}
puts [format "%-6s %6s %7s %7s %7s %7s %7s %7s %9s" class pins min 1% mean 99% max spread insertion]
foreach class {all free gated sram} {
  if {![dict exists $classes $class]} {
    continue
  }
  set values [lsort -real [dict get $classes $class]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-6s %6d %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %9.3f" $class [llength $values] \
    [lindex $values 0] [percentile $values 0.01] $mean [percentile $values 0.99] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}] [expr {$mean - $source}]]
}

# Count the cells that drive clock nets, and the clock wire
set cells {}
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [$driver getInst] ne "NULL"} {
    dict incr cells [[[$driver getInst] getMaster] getName]
  }
  set box [$net getTermBBox]
  set wire [expr {$wire + [$box dx] + [$box dy]}]
}
puts "Cells driving clock nets:"
dict for {master count} [lsort -stride 2 -index 0 $cells] {
  puts [format "  %-22s %6d" $master $count]
}
puts [format "Clock net half-perimeter wire: %.0f um" [expr {$wire / double([$block getDbUnitsPerMicron])}]]

# Worst slew at the input of the PCLK tree's buffers, by level
# Levels are read from the flow's names: u_pclk_root, u_pclk_lN_ (free
# levels), u_pclk_lgN_ (levels below a gate) and the buffers beside the
# gates (*_drive); the stock tree's names fall under "other".
set slews {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_pclk_l(g?[0-9]+)_} $name - level]} {
    set key "level $level"
  } elseif {$name eq "u_pclk_root"} {
    set key root
  } elseif {[string match *_drive $name]} {
    set key "beside gates"
  } else {
    continue
  }
  set pin [get_pins -quiet "[string map {\\ {}} $name]/A"]
  if {[llength $pin] != 1} {
    puts "ERROR no input pin on $name"
    exit 1
  }
  set slew [expr {[get_property $pin slew_max] * 1e3}]
  if {![dict exists $slews $key] || $slew > [lindex [dict get $slews $key] 0]} {
    dict set slews $key [list $slew $name]
  }
}
puts "Worst input slew of the PCLK tree's buffers, slow corner:"
foreach key [lsort [dict keys $slews]] {
  lassign [dict get $slews $key] slew name
  puts [format "  %-14s %7.1f ps at %s" $key $slew $name]
}
