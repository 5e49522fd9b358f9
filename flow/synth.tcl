# Synthesis
yosys -import
source [file dirname [info script]]/settings.tcl
set rtl_files $::env(RTL_FILES)

# Read the cells, pads and SRAMs as black boxes
foreach lib [lrange $slow_libs 0 end-1] {
  read_liberty -lib $lib
}

# Read the PHY's port list as a black box
read_verilog -sv -lib $repo_dir/rtl/usb_ss_phy.sv

# Elaborate the design, package first
read_slang --top $design -G EVENT_COUNTERS=$event_counters --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# Keep the pads, SRAMs and PHY even where no logic reads them yet
setattr -set keep 1 t:sg13g2_IOPad* t:RM_IHPSG13_* t:usb_ss_phy

# Run generic synthesis, flat
synth -flatten -top $design

# Name each register after the signal it drives, so the TAP's flops and the
# rest can be found by instance name later
yosys rename -wire -suffix _reg {t:$_*DFF*}
opt -purge

# Map flops, then logic with the delay-driven script
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $stdcell_lib {*}$dont_use_args
opt
setundef -zero
set constraints $build_dir/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
abc -script $abc_script -liberty $stdcell_lib {*}$dont_use_args -constr $constraints -D $clock_period_ps
splitnets
opt_clean -purge

# Tie constants and check the mapping
hilomap -singleton -hicell {*}$tie_hi -locell {*}$tie_lo
opt_clean -purge
tee -o $build_dir/reports/synth_check.txt check -assert -mapped
tee -o $build_dir/reports/synth_stat.txt stat -liberty $stdcell_lib

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
