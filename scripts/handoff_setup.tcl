# Hand-off session set-up

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
set design $::env(DESIGN)
set corner [env_or CORNER slow]
set results_dir $::env(RESULTS_DIR)
set run_dir $results_dir/run
file mkdir $results_dir $run_dir

# Read this corner's Liberty only, then the routed database
# With several corners loaded, a timing model takes the slow clock-to-output at every corner.
foreach lib $::env(LIBERTY_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

# Write a run-time copy of the constraints without the input drivers
# write_timing_model counts a driving cell on the clock port into every arc of the model.
proc copy_without_drivers {from name} {
  set to $::run_dir/$name
  set in [open $from]
  set out [open $to w]
  foreach line [split [read $in] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
  return $to
}

# Time the extracted layout with its tree
# The constraints are read between two reads of the parasitics, because the mean clock arrival
# needs the wires and the SDC's output loads count only once the SPEF is read again.
proc time_layout {sdc spef {mode ""}} {
  if {$mode eq ""} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  read_spef $spef
}

# Replace the writer's first line of a text view by the hand-off's own
# The release copies are compared byte for byte, so the line holds no date.
proc stamp_view {file header} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {[string match "*generated-by:*" [lindex [split $text "\n"] 0]]} {
    set text [string range $text [expr {[string first "\n" $text] + 1}] end]
  }
  set channel [open $file w]
  puts -nonewline $channel "$header\n$text"
  close $channel
  puts "wrote $file"
}
