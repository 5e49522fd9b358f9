# Synthesis of the hand-written delta logic
yosys -import
source [file dirname [info script]]/../flow/settings.tcl

read_liberty -lib $stdcell_lib
read_verilog -sv [file dirname [info script]]/rdata_delta.sv
synth -flatten -top eco_rdata_delta

# Map with the frozen script's library, constraints and ABC script
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -constr $build_dir/abc.constr -D $clock_period_ps
opt_clean -purge
tee -o $build_dir/reports/delta_check.txt check -assert -mapped
tee -o $build_dir/reports/delta_stat.txt stat -liberty $stdcell_lib

write_verilog -noattr $build_dir/delta.v
write_json $build_dir/delta.json
