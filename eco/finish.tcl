# Fill stage of the ECO'd die
# Runs the frozen fill stage, flow/finish.tcl, on the die with the antenna
# diodes, which the antenna step writes as 11_antenna.
set frozen_script [file normalize [file dirname [info script]]/../flow/finish.tcl]
set channel [open $frozen_script r]
set frozen_text [read $channel]
close $channel

set count [regsub -all -- "\nread_stage 11_eco\n" $frozen_text "\nread_stage 11_antenna\n" frozen_text]
if {$count != 1} {
  error "the frozen fill stage does not read 11_eco at one place"
}
set frozen_text [string map [list {[file dirname [info script]]} [file dirname $frozen_script]] $frozen_text]
eval $frozen_text
