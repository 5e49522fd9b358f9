# Session setup shared by the OpenROAD steps
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

proc read_views {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc read_stage {name} {
  read_db $::build_dir/$name.odb
  read_views
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
}

proc set_layer_rules {} {
  source $::platform_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  foreach {layer adjustment} $::routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Run a report, print it and append it to a file
proc report_to {file script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  set channel [open $::build_dir/reports/$file a]
  puts $channel $text
  close $channel
  puts -nonewline $text
}
