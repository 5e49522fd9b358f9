# Slow and fast corners in one session
# Setup is repaired at the slow corner and hold at both.

proc read_corners {} {
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc read_stage_corners {name} {
  read_db $::build_dir/$name.odb
  read_corners
}

# Report the worst setup and hold slack at each corner, and the total
proc report_corners {file} {
  foreach corner {slow fast} {
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -sort_by_slack]
      set slack [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "none"}]
      report_to $file "puts {$corner corner, worst $check slack $slack}"
    }
  }
  report_to $file {report_tns -max}
  report_to $file {report_tns -min}
}
