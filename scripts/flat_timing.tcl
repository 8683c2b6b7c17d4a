# Flat timing of the top and its tiles

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

# Pick the report folder
# The reports of a top read from elsewhere than the build folder go beside its layout, to avoid
# overwriting the release 1.0 reports when FLAT_REPORT_DIR is not given.
if {[file normalize $top_dir] eq [file normalize $build_dir/$top]} {
  set report_dir [setting FLAT_REPORT_DIR $build_dir/flat/$corner]
} else {
  set report_dir [setting FLAT_REPORT_DIR $top_dir/flat/$corner]
}
file mkdir $report_dir
set report_file $report_dir/flat_timing.rpt
set report [open $report_file w]
set paths_file $report_dir/flat_paths.rpt
file delete $paths_file
puts $report "flat timing, corner $corner with $corner_rc($corner) RC, mode $::env(SIGNOFF_MODE)"
puts $report "SPEFs: $top_spef, $tile_spef"
set items 0
set failures 0
suppress_msg 1010

# Print one item and count a miss
proc judge {item slack detail} {
  incr ::items
  if {$slack >= 0.0} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::failures
  }
  set line [format "%s %s: %.3f ns %s" $verdict $item $slack $detail]
  puts $line
  puts $::report $line
}

# Whole design
# A slack of 1e30 means that no path was timed, which fails.
foreach {check delay} {setup max hold min} {
  set worst [sta::worst_slack -$delay]
  set total [sta::total_negative_slack -$delay]
  if {abs($worst) > 1e20} {
    give_up ${check}_$corner "no $check path was timed"
  }
  judge ${check}_$corner $worst [format "WNS, TNS %.3f ns" $total]
  report_checks -path_delay $delay -group_path_count 5 -format end >> $paths_file
}

# Judge the worst path of a group and report it
# A group whose pins or paths are missing fails, and so does a worst path that ends elsewhere than
# expected. The path is read before report_checks, which frees the paths that find_timing_paths found.
proc judge_path {item through delay {expected_end *}} {
  set paths [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    give_up $item "no timed path"
  }
  set path [lindex $paths 0]
  set endpoint [get_full_name [get_property $path endpoint]]
  if {![string match $expected_end $endpoint]} {
    give_up $item "the worst path ends at $endpoint, not at $expected_end"
  }
  set detail [format "from %s to %s" [get_full_name [get_property $path startpoint]] $endpoint]
  judge $item [get_property $path slack] $detail
  report_checks -path_delay $delay {*}$through -fields {slew capacitance fanout} -digits 3 >> $::paths_file
}

# Find the pins of a group
proc boundary_pins {item pattern} {
  set pins [get_pins -quiet $pattern]
  if {![llength $pins]} {
    give_up $item "no pin matches $pattern"
  }
  return $pins
}

# Time each tile edge in both directions
# A tile's east outputs reach only the next tile east, and its west outputs the next tile west.
set last [expr {$tile_count - 1}]
for {set index 0} {$index < $last} {incr index} {
  set east [expr {$index + 1}]
  foreach {from to side} [list $index $east e $east $index w] {
    set name neighbor_u_tile_${from}_to_u_tile_$to
    set pins [boundary_pins $name u_tile_$from/mesh_${side}_out*]
    foreach {check delay} {setup max hold min} {
      judge_path ${name}_${check}_$corner [list -through $pins] $delay u_tile_$to/*
    }
  }
}

# Time the memory paths of the farthest tile
set boundaries [list \
  load_return_to_tile_$last [list u_tile_$last/lsu_rsp_w_in*] u_tile_$last/* \
  request_from_tile_$last [list u_tile_$last/lsu_req_w_out* u_tile_0/lsu_req_w_out*] u_memory*]
foreach {name patterns expected_end} $boundaries {
  set through {}
  foreach pattern $patterns {
    lappend through -through [boundary_pins $name $pattern]
  }
  foreach {check delay} {setup max hold min} {
    judge_path ${name}_${check}_$corner $through $delay $expected_end
  }
}

close $report
puts "reports: $report_file, $paths_file"
if {$failures > 0} {
  puts "flat timing at the $corner corner: $failures of $items items fail"
  exit 1
}
puts "flat timing at the $corner corner: all $items items pass"
