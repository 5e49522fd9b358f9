# Netlist in JSON for the patch
yosys -import
source [file dirname [info script]]/../flow/settings.tcl

foreach lib [lrange $slow_libs 0 end-1] {
  read_liberty -lib $lib
}
read_liberty -lib [lindex $slow_libs end]
read_verilog $build_dir/1_synth.v
hierarchy -check -top $design
write_json $build_dir/1_synth.json
