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
  set_layer_capacitance $::platform_dir/setRC.tcl $::layer_capacitance
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer
  foreach {layer adjustment} $::routing_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Set a layer's wire capacitance again for the estimates
# The platform's values come from small designs. On the closure run's routed
# die, a least-squares fit of each net's extracted wire capacitance to its
# routed length on each layer gave Metal5 0.20 fF/um, 2.4 times the
# platform's 0.086, and Metal3 and Metal4 within 6% of theirs. Long nets run
# half their length on Metal5, so repair before routing saw their load 30 to
# 40% short. Resistance is left as it is.
proc set_layer_capacitance {file capacitances} {
  set channel [open $file r]
  set text [read $channel]
  close $channel
  dict for {layer capacitance} $capacitances {
    if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance \\S+\$" $text - resistance]} {
      error "no wire resistance and capacitance of $layer in $file"
    }
    set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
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

# Read a mode's constraints for a repair session, with the clock derate
# replaced by margins
# With parasitics loaded, estimated or extracted for two corners, OpenROAD's
# timer credits no clock reconvergence pessimism: on the tree stage's
# database a scan path to count[21]_reg/SCD read a credit of 0.145 ns
# without parasitics and 0.000 with them, where sign-off, one corner and its
# SPEF a session, credits the common path. The 5% early and late clock
# derates then counted the whole shared tree against every path, and hold
# repair after the tree put a delay cell on about 9,500 scan inputs that
# sign-off would not have needed. The repair sessions therefore derate data
# only, and the hold and setup margins stand for the derate of the branches
# after the clocks part. Reports and views keep the sign-off constraints.
proc read_repair_sdc {file} {
  read_sdc $file
  foreach when {-early -late} {
    set_timing_derate $when -clock -cell_delay 1.0
    set_timing_derate $when -clock -net_delay 1.0
  }
}
