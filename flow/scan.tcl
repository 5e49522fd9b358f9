# Netlist import and scan flop replacement
source [file dirname [info script]]/setup.tcl

# Read the synthesized netlist
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_views
read_verilog $build_dir/1_synth.v
link_design $design
set block [ord::get_db_block]

# Strip the buffers that ABC added, since placement repairs the nets itself
remove_buffers

# Count the logic as synthesis left it
proc cell_summary {label} {
  set count 0
  set sequential 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    incr count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isSequential]} {
      incr sequential
    }
  }
  puts [format "%-24s %7d cells %6d sequential %12.1f um2" $label $count $sequential $area]
}
cell_summary "without ABC buffers"

# Replace each functional flop by its scan twin, keeping its name
# The TAP's own flops stay plain so that it holds its instruction during shift.
# Each scan input loops back from its own flop until the chains are stitched,
# so that it is a timed endpoint and carries about the load of a chain.
set scan_enable [$block findNet $scan_enable_net]
if {$scan_enable eq "NULL"} {
  error "scan enable net $scan_enable_net not found"
}
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  if {[string match $scan_exclude $name]} {
    incr kept
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  set output [[$twin findITerm Q] getNet]
  if {$output eq "NULL" && [$twin findITerm Q_N] ne "NULL"} {
    set output [[$twin findITerm Q_N] getNet]
  }
  if {$output eq "NULL"} {
    error "$name drives nothing"
  }
  [$twin findITerm SCD] connect $output
  incr replaced
}
puts "Scan: $replaced flops replaced, $kept TAP flops kept"
cell_summary "after scan replacement"

write_stage 2_scan
