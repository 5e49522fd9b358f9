# Hand-off views of the final database, one view per session
# A session holds one corner, because with several loaded a timing model
# takes the slow corner's clock-to-output at every corner.
source [file dirname [info script]]/setup.tcl
set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir
read_db $build_dir/12_final.odb

# Read one corner's views and the parasitics extracted for it
proc read_corner {corner} {
  set libs [dict get [list slow $::slow_libs typ $::typ_libs fast $::fast_libs] $corner]
  foreach lib $libs {
    read_liberty $lib
  }
  read_spef $::views_dir/$::design.$corner.spef
}

switch $view {
  spef {
    # Extract with the kit's rules and scale the capacitance per corner
    # The rules are nominal only, so the slow and fast files take the
    # kit's spread of 12 % up and down, as sign-off does.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $views_dir/$design.nominal.spef
    foreach {corner scale} $rc_scale {
      set input [open $views_dir/$design.nominal.spef r]
      set output [open $views_dir/$design.$corner.spef w]
      puts -nonewline $output [regsub {\*C_UNIT 1 PF} [read $input] "*C_UNIT $scale PF"]
      close $input
      close $output
    }
    file delete $views_dir/$design.nominal.spef
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  }
  lib {
    set corner $::env(CORNER)
    read_corner $corner
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)
    write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
  }
  sdc {
    set mode $::env(MODE)
    read_corner slow
    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/${design}_$mode.sdc
    write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
  }
  default {
    error "unknown view $view"
  }
}
