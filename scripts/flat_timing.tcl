# Flat timing of the top and its tiles

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set report_dir [setting FLAT_REPORT_DIR $build_dir/flat/$corner]
file mkdir $report_dir
set report_file $report_dir/flat_timing.rpt
set report [open $report_file w]
set paths_file $report_dir/flat_paths.rpt
file delete $paths_file
puts $report "flat timing, corner $corner, mode $::env(SIGNOFF_MODE)"
set failures 0
suppress_msg 1010

# Print one item and count a miss
proc judge {item slack detail} {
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

# Tile boundary paths
# A group whose pins or paths are missing fails.
set last [expr {$tile_count - 1}]
set boundaries [list \
  neighbor_east [list u_tile_*/mesh_e_out*] \
  neighbor_west [list u_tile_*/mesh_w_out*] \
  load_return_to_tile_$last [list u_tile_$last/lsu_rsp_w_in*] \
  request_from_tile_$last [list u_tile_$last/lsu_req_w_out* u_tile_0/lsu_req_w_out*]]
foreach {name patterns} $boundaries {
  set through {}
  foreach pattern $patterns {
    set pins [get_pins -quiet $pattern]
    if {![llength $pins]} {
      give_up $name "no pin matches $pattern"
    }
    lappend through -through $pins
  }
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay {*}$through -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
      give_up ${name}_${check}_$corner "no timed path through [join $patterns {, }]"
    }
    set path [lindex $paths 0]
    set detail [format "from %s to %s" [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
    judge ${name}_${check}_$corner [get_property $path slack] $detail
    report_checks -path_delay $delay {*}$through -fields {slew capacitance fanout} -digits 3 >> $paths_file
  }
}

# Neighbor paths of each adjacent pair
# A tile's east outputs reach only the next tile east, and its west outputs the next tile west.
for {set index 0} {$index < $last} {incr index} {
  set east [expr {$index + 1}]
  foreach {from to side} [list $index $east e $east $index w] {
    set pins [get_pins u_tile_$from/mesh_${side}_out*]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1]
      if {![llength $paths]} {
        give_up neighbor_$corner "no timed path from u_tile_$from to u_tile_$to"
      }
      set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
      if {![string match u_tile_$to/* $endpoint]} {
        give_up neighbor_$corner "a path from u_tile_$from/mesh_${side}_out ends at $endpoint"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    set line [format "  u_tile_%d to u_tile_%d: setup %.3f ns, hold %.3f ns" $from $to {*}$slacks]
    puts $line
    puts $report $line
  }
}

close $report
puts "reports: $report_file, $paths_file"
if {$failures > 0} {
  puts "flat timing at the $corner corner: $failures items fail"
  exit 1
}
puts "flat timing at the $corner corner: every item passes"
