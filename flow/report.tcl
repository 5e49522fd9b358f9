# Placement pictures and density map
# Runs in the GUI, offscreen, so that display controls and heat maps work.
# The GUI stays open after an error, so every error ends the session here.
source [file dirname [info script]]/setup.tcl

proc draw_placement {} {
  read_stage 6_place
  set block [ord::get_db_block]
  set die_side [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set area [list 0 0 $die_side $die_side]
  set resolution [expr {$die_side / 1600.0}]

  # Save the density map as a table
  gui::dump_heatmap Placement $::build_dir/reports/density.csv

  # Draw the die with pads, PHY, keep-out, SRAMs and cells, without nets
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -area $area -resolution $resolution $::build_dir/reports/placement.png

  # Draw a small copy for the README
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  save_image -area $area -resolution [expr {$die_side / 480.0}] $::build_dir/reports/placement_small.png
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Draw the density map over the same view
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -area $area -resolution $resolution $::build_dir/reports/density.png
}

proc draw_routed {} {
  read_stage 12_final
  set block [ord::get_db_block]
  set die_side [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
  set area [list 0 0 $die_side $die_side]

  # Draw the routed die with its signal wires, without fill cells
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  save_image -area $area -resolution [expr {$die_side / 1600.0}] $::build_dir/reports/routed.png
}

set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "placement"}]
if {[catch draw_$picture message]} {
  puts "Error: $message"
  exit 1
}
exit
