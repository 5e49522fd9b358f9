# Timing of one mode on the placed database
source [file dirname [info script]]/setup.tcl
read_stage 6_place
set mode $::env(MODE)
read_sdc $::env(MODE_SDC)
set_layer_rules
estimate_parasitics -placement

# Report slack at the slow corner with ideal clocks
set file timing_$mode.txt
file delete $build_dir/reports/$file
report_to $file {puts "Mode $mode, constraints $::env(MODE_SDC), slow corner, ideal clocks"}
report_to $file {report_worst_slack -max}
report_to $file {report_tns}
report_to $file {report_worst_slack -min}
report_to $file {report_checks -path_delay max -group_path_count 3}
report_to $file {report_checks -path_delay min -group_path_count 3}
