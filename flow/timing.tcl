# Shared stage procedures

# Read technology, cells and block views at the slow and fast corners
proc read_corners {{lefs {}} {slow_libs {}} {fast_libs {}}} {
  define_corners slow fast
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach lef $lefs {
    read_lef $lef
  }
  read_liberty -corner slow $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# Read the constraints of a built tree
# The port budgets count from the mean clock arrival at the registers, which the
# SDC finds only once this flag is set.
proc read_built_timing {sdc_file} {
  set ::clock_tree_built 1
  read_timing $sdc_file
  set_propagated_clock [all_clocks]
}

# Write a stage's timing and area to its report and one summary line to the log
proc report_stage {stage} {
  set report $::reports_dir/${stage}_timing.rpt
  set setup [sta::worst_slack -max -corner slow]
  set tns [sta::total_negative_slack -max -corner slow]
  set hold_fast [sta::worst_slack -min -corner fast]
  set hold_slow [sta::worst_slack -min -corner slow]
  with_output_to_variable text {report_design_area}
  set area [string trim $text]
  set summary [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow); %s" \
    $stage $setup $tns $hold_fast $hold_slow $area]
  puts $summary

  set channel [open $report w]
  puts $channel $summary
  close $channel
  foreach corner {slow fast} {
    with_output_to_variable text {report_clock_skew -corner $corner -digits 3}
    append_report $report "clock skew at the $corner corner" $text
    with_output_to_variable text {report_clock_latency -corner $corner -digits 3}
    append_report $report "clock latency at the $corner corner" $text
  }
  with_output_to_variable text {report_checks -path_delay max -corner slow -group_path_count 10 \
    -sort_by_slack -format end}
  append_report $report "setup endpoints at the slow corner" $text
  with_output_to_variable text {report_checks -path_delay max -corner slow -group_path_count 3 \
    -sort_by_slack -fields {slew capacitance fanout} -digits 3}
  append_report $report "setup paths at the slow corner" $text
  foreach corner {fast slow} {
    with_output_to_variable text {report_checks -path_delay min -corner $corner -group_path_count 3 \
      -sort_by_slack -fields {slew capacitance fanout} -digits 3}
    append_report $report "hold paths at the $corner corner" $text
  }
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  append_report $report "design rule violations" $text
}

# Append a titled section to a report
proc append_report {report title text} {
  set channel [open $report a]
  puts $channel "\n== $title\n$text"
  close $channel
}

# Put a buffer between each input port and any logic that hangs on it
# Repair can move a load onto a port's net, and sign-off counts such a port as
# unbuffered. Clock ports are left to the tree.
proc buffer_bare_inputs {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} { continue }
    set bare {}
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        lappend bare [get_pins [$iterm getName]]
      }
    }
    if {[llength $bare] > 0} {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $bare -buffer_name port_buffer -net_name port_net
      incr count
    }
  }
  puts "$count input ports given a buffer"
}

# Count the violations in a report of the detailed router
proc count_route_violations {report} {
  set violations 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $channel
  }
  return $violations
}

# Move each cell at a leftover router violation one site into free room
# The nets of a moved cell lose their wires, so the next incremental global route
# and detailed route take them anew. Returns the number of cells moved.
proc loosen_route_knots {report} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSpacing]
  set names {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
      lappend names [string map {\\ {}} $name]
    }
  }
  close $channel
  set moved 0
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} { continue }
    set box [$inst getBBox]
    set left_room 1e12
    set right_room 1e12
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other eq $inst || [$other_box yMin] != [$box yMin]} { continue }
      if {[$other_box xMin] >= [$box xMax]} {
        set right_room [expr {min($right_room, [$other_box xMin] - [$box xMax])}]
      } elseif {[$other_box xMax] <= [$box xMin]} {
        set left_room [expr {min($left_room, [$box xMin] - [$other_box xMax])}]
      }
    }
    if {$right_room >= $site && $right_room < 1e12} {
      set step $site
    } elseif {$left_room >= $site && $left_room < 1e12} {
      set step [expr {-$site}]
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $step}] $y
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    incr moved
  }
  puts "$moved cells moved by a site at leftover router violations"
  return $moved
}

# Count what the finished layout leaves unconnected
# A signal net with two or more pins and no wiring is unrouted; a cell whose supply
# pin has no net, or a grid shape cut off from the rest, is an unconnected supply.
# Both go to final_checks.rpt, which the flow check reads.
proc report_connectivity {reports_dir} {
  set block [ord::get_db_block]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }

  set floating {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }

  set grid_faults {}
  foreach name {VDD VSS} {
    if {[catch {check_power_grid -net $name -error_file $reports_dir/grid_$name.rpt} message]} {
      lappend grid_faults "$name: $message"
    }
  }

  set report [open $reports_dir/final_checks.rpt w]
  puts $report "unrouted_nets [llength $unrouted] [lrange $unrouted 0 9]"
  puts $report "unconnected_supply_pins [llength $floating] [lrange $floating 0 9]"
  puts $report "grid_faults [llength $grid_faults] $grid_faults"
  close $report
  puts "connectivity: [llength $unrouted] unrouted nets, [llength $floating] unconnected supply pins, [llength $grid_faults] grid faults"
}
