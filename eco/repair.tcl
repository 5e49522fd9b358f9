# ECO repair stage
# Runs the frozen ECO stage, flow/eco.tcl, on the patched die with the
# cells that it adds named apart. Release 1.2's own ECO stage already made
# its eco_drive_<round>_<n> buffers on the start die, so the same names
# would collide from round 1 on. The script's measuring and shift sessions
# run this file again, and so get the same names.
set frozen_script [file normalize [file dirname [info script]]/../flow/eco.tcl]
set channel [open $frozen_script r]
set frozen_text [read $channel]
close $channel
set names [list {[file dirname [info script]]} [file dirname $frozen_script] \
  {"eco_drive_"} {"eco_oc_drive_"} {"eco_drive_shift_"} {"eco_oc_drive_shift_"} \
  {string match eco_drive_*} {string match eco_*drive_*} {]_split} {]_oc_split}]
set frozen_text [string map $names $frozen_text]
eval $frozen_text
