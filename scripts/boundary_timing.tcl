# Boundary arcs of a finished level, as the flow times them

source [file join [file dirname [file normalize [info script]]] handoff_setup.tcl]
set start [clock seconds]
set load [env_or ARC_LOAD_PF 0.010]

# Time the layout as the views were timed
set sdc [copy_without_drivers [find_sdc $design] arcs_$corner.sdc]
time_layout $sdc $::env(SPEF_FILE)

# Count from the clock edge at the port, with no margin and ideal input edges
# A timing model leaves the uncertainty to the level that reads it.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_input_transition 0 [all_inputs]

# Find the worst path of one kind, or stop
proc worst_path {delay args} {
  set paths [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    error "boundary_timing: no $delay path [join $args]"
  }
  return [lindex $paths 0]
}

# Stop where a path belongs to another clock than the arc names
proc expect_clock {path end clock} {
  set found [get_property [get_property $path ${end}_clock] name]
  if {$found ne $clock} {
    error "boundary_timing: path at [get_full_name [get_property $path $end]] has clock $found, not $clock"
  }
  return $path
}

# Find a port, or stop
proc port {name} {
  set found [get_ports -quiet $name]
  if {![llength $found]} {
    error "boundary_timing: no port $name in $::design"
  }
  return $found
}

# Measure the checks with the level's derates
# Derated checks are what the model holds, since the level above derates only the model's delays.
set rows {}
set delay_arcs {}
foreach arc $::env(ARCS) {
  lassign [split $arc :] kind from to
  switch $kind {
    input {
      set clock [get_clocks $from]
      set period [get_property $clock period]
      set_input_delay 0 -clock $clock [port $to]
      set setup [expect_clock [worst_path max -from [port $to] -to [all_registers -data_pins]] endpoint $from]
      set hold [expect_clock [worst_path min -from [port $to] -to [all_registers -data_pins]] endpoint $from]
      lappend rows [list setup $from $to [expr {$period - [get_property $setup slack]}] 0]
      lappend rows [list hold $from $to [expr {-[get_property $hold slack]}] 0]
    }
    output - through {
      lappend delay_arcs $kind $from $to
    }
    default {
      error "boundary_timing: unknown arc kind $kind"
    }
  }
}

# Measure the delays without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach {kind from to} $delay_arcs {
  if {$kind eq "output"} {
    set_load $load [port $to]
    set late [expect_clock [worst_path max -to [port $to]] startpoint $from]
    set early [expect_clock [worst_path min -to [port $to]] startpoint $from]
    lappend rows [list clock_to_output_max $from $to [get_property $late arrival] $load]
    lappend rows [list clock_to_output_min $from $to [get_property $early arrival] $load]
  } else {
    set input [port $from]
    set clock [get_property [get_property [worst_path max -from $input] startpoint_clock] name]
    set_input_delay 0 -clock [get_clocks $clock] $input
    set late [worst_path max -from $input]
    set end [get_full_name [get_property $late endpoint]]
    set_load $load [port $end]
    set late [worst_path max -from $input -to [port $end]]
    set early [worst_path min -from $input -to [port $end]]
    lappend rows [list through_max $from $end [get_property $late arrival] $load]
    lappend rows [list through_min $from $end [get_property $early arrival] $load]
  }
}

# Write the table
set table [env_or ARCS_FILE $results_dir/arcs_$corner.txt]
set channel [open $table w]
puts $channel "# arc from to value_ns load_pf"
foreach row $rows {
  lassign $row arc from to value row_load
  puts $channel [format "%s %s %s %.5f %.4f" $arc $from $to $value $row_load]
  puts [format "arc %s %s -> %s: %.4f ns" $arc $from $to $value]
}
close $channel
stage_done "boundary timing $corner" $start
