# Tile views

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/$design]
set corner [env_or CORNER slow]

# Read one corner only
# With several corners loaded, the fast view would take the slow clock-to-output and
# hide hold misses at the top.
array set corner_lib {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  typ sg13g2_stdcell_typ_1p20V_25C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
read_liberty $platform_dir/lib/$corner_lib($corner)
read_db $results_dir/final.odb

# Drop the input drivers from a run-time copy of the constraints
# A driving cell on the clock port would be counted into every arc of the model.
set sdc_copy $results_dir/${design}_views_$corner.sdc
set in [open [find_sdc $design]]
set out [open $sdc_copy w]
foreach line [split [read $in] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $out $line
  }
}
close $in
close $out

# Time the layout with this corner's extraction
# The constraints are read between two reads of the parasitics, because the mean clock
# arrival needs the wires and the SDC's output loads count only once the SPEF is read again.
set spef [env_or SPEF_FILE $results_dir/final_$corner.spef]
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
read_spef $spef

# Write the registers' mean clock arrival at the slow corner
# The top's clock tree stage balances each tile's clock pin by it, since the late
# latency of the timing model holds the late derate and more.
if {$corner eq "slow"} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set channel [open $results_dir/clock_arrival.txt w]
  puts $channel [format "%.4f" $mean]
  close $channel
  puts [format "views: mean late clock arrival %.4f ns over %d registers" $mean [llength $arrivals]]
}

# Write the timing model, and the abstract once
write_timing_model -library_name ${design}_$corner $results_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
}
stage_done "views $corner" $start
