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
      set master [[$iterm getInst] getMaster]
      if {![string match sg13g2_buf_* [$master getName]] && [$master getType] ne "CORE_ANTENNACELL"} {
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

# Put an antenna diode on a net at a spot, for the detailed placer to legalize
proc add_antenna_diode {net x y name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  return $diode
}

# Guard every signal input of a block with a diode beside its pin
# A block's abstract carries no antenna figures, so the wires that the level above
# brings to these pins escape both levels' antenna checks.
proc place_pin_diodes {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
    add_antenna_diode $net $x $y pin_diode_$count
    incr count
  }
  puts "$count input pins given an antenna diode"
}

# Guard every gate that a block's output drives with a diode beside it
proc place_load_diodes {block_master} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $block_master} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} { continue }
      foreach load [$net getITerms] {
        set load_master [[$load getInst] getMaster]
        if {![$load isInputSignal] || [$load_master getType] in {BLOCK CORE_ANTENNACELL}} { continue }
        lassign [[$load getInst] getLocation] x y
        add_antenna_diode $net $x $y load_diode_$count
        incr count
      }
    }
  }
  puts "$count gates behind block outputs given an antenna diode"
}

# Route in detail until the router and the antenna check are clean
# What the router leaves gets another round with a new seed, at most three times.
# Nets that still break an antenna rule get diodes first, and cells at a knot that
# the router could not open are moved a site into free room. Returns the counts
# of router and antenna violations that remain.
proc route_in_detail {reports_dir top_layer} {
  set round 0
  while 1 {
    file delete -force $reports_dir/route_drc.rpt
    detailed_route -output_drc $reports_dir/route_drc.rpt -or_seed $round \
      -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
    set violations [count_route_violations $reports_dir/route_drc.rpt]
    set antennas [check_antennas -report_file $reports_dir/route_antennas.rpt]
    puts "route round $round: $violations router violations, $antennas antenna violations"
    if {($violations == 0 && $antennas == 0) || $round == 3} { break }
    if {$antennas > 0} {
      repair_antennas sg13g2_antennanp -ratio_margin 10
      check_placement
    }
    if {$violations > 0} {
      global_route -start_incremental
      loosen_route_knots $reports_dir/route_drc.rpt
      global_route -end_incremental
    }
    incr round
  }
  return [list $violations $antennas]
}

# Extract the routed layout and time it with each corner's copy of the wires
# The kit's rules hold one nominal model. Each corner keeps its resistance and scales every
# capacitance, to ground and between nets, by 12 % (slow up, fast down). The constraints are
# read between two reads of the parasitics, because the mean clock arrival needs the wires
# and the SDC's output loads count only once the SPEF is read again.
proc read_corner_parasitics {results_dir name sdc_file} {
  array set cap_factor {slow 1.12 fast 0.88}
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $results_dir/${name}_typ.spef
  foreach corner {slow fast} {
    exec python3 $::repo_dir/scripts/scale_spef.py $results_dir/${name}_typ.spef \
      $results_dir/${name}_$corner.spef --cap-factor $cap_factor($corner) >@ stdout
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/${name}_$corner.spef
  }
  read_built_timing $sdc_file
  foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/${name}_$corner.spef
  }
}

# Count what an ECO must fix, and write the counts to its report
proc eco_violations {report title} {
  set counts [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count] \
    fanout [sta::max_fanout_violation_count]]
  set line [format "%s: setup WNS %.3f ns (slow), hold WNS %.3f ns (fast) %.3f ns (slow);" $title \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner slow]]
  dict for {kind count} $counts {
    append line " $kind $count"
  }
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
  return [tcl::mathop::+ {*}[dict values $counts]]
}

# Fix the last violations on the routed layout
# Cells that stay as they are keep their place and their wires. New and resized cells
# are legalized around them, and only the nets of those cells are routed again.
# A level can name a procedure of its own, which changes the clock tree on the extracted wires
# first and returns how many cells it changed.
proc run_eco {design results_dir reports_dir top_layer {clock_step ""}} {
  set block [ord::get_db_block]
  set sdc_file [find_sdc $design]
  set report $reports_dir/eco.rpt
  file delete $report
  read_corner_parasitics $results_dir eco_before $sdc_file
  report_stage eco_before

  # Note every cell's master and place
  array set before {}
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set clock_changes 0
  if {$clock_step ne ""} {
    global_route -start_incremental
    set clock_changes [$clock_step]
    set line "eco: the clock step changed $clock_changes cells"
    puts $line
    set channel [open $report a]
    puts $channel $line
    close $channel
  }
  if {[eco_violations $report before] == 0 && $clock_changes == 0} {
    set channel [open $report a]
    puts $channel "nothing to fix: the routed layout is written unchanged"
    close $channel
    puts "eco: nothing to fix, the routed layout is written unchanged"
    write_db $results_dir/7_eco.odb
    write_def $results_dir/7_eco.def
    return
  }

  # Repair on the extracted wires
  if {$clock_step eq ""} {
    global_route -start_incremental
  }
  repair_design -slew_margin 0 -cap_margin 0
  repair_timing -setup -setup_margin [env_or ECO_SETUP_MARGIN 0.02]
  repair_timing -hold -hold_margin [env_or ECO_HOLD_MARGIN 0.03]

  # Legalize only what the repair added or resized
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Take the wires off every net of a new, resized or moved cell
  set removed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
        [lindex $before($name) 1] eq [$inst getLocation]} { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
    }
  }
  set gone 0
  foreach name [array names before] {
    if {[$block findInst $name] eq "NULL"} { incr gone }
  }
  set line "eco: [llength $changed] cells added or resized, $gone removed, wires of $removed nets taken off"
  puts $line
  set channel [open $report a]
  puts $channel $line
  close $channel
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_eco.rpt

  # Route the touched nets and time the result
  lassign [route_in_detail $reports_dir $top_layer] violations antennas
  if {$violations > 0 || $antennas > 0} {
    write_db $results_dir/7_eco_failed.odb
    error "eco route left $violations violations and $antennas antenna violations"
  }
  check_placement
  read_corner_parasitics $results_dir eco_after $sdc_file
  report_stage eco_after
  eco_violations $report after
  write_db $results_dir/7_eco.odb
  write_def $results_dir/7_eco.def
}
