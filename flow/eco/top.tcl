# Top functional ECO

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
set start [clock seconds]
set design kieserite
set tile_design kieserite_tile
set results_dir $::env(RESULTS_DIR)
set start_dir $::env(START_DIR)
set tile_dir [env_or TILE_RESULTS_DIR $repo_dir/build/$tile_design]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
set patch_file $::env(PATCH_FILE)
file mkdir $reports_dir
set report $reports_dir/functional_eco.rpt
file delete $report

proc note {line} {
  puts "functional eco: $line"
  set channel [open $::report a]
  puts $channel $line
  close $channel
}

# Note setup and hold at both corners
proc note_slacks {title} {
  note [format "%s: setup %.3f ns (slow) %.3f ns (fast), hold %.3f ns (slow) %.3f ns (fast)" $title \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
    [sta::worst_slack -min -corner slow] [sta::worst_slack -min -corner fast]]
}

read_corners [list $tile_dir/$tile_design.lef $sram_dir/lef/$sram_cell.lef] \
  [list $tile_dir/${tile_design}_slow.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
  [list $tile_dir/${tile_design}_fast.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]
read_db $start_dir/final.odb
set block [ord::get_db_block]
set sdc_file [find_sdc $design]

# Time the start with its extracted wires at both corners
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
read_built_timing $sdc_file
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final_$corner.spef
}
report_stage functional_eco_before
eco_violations $report before
note_slacks "start"

# Note every cell's master and place
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Take out the fillers, keeping each one's name and place
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
note "[llength $fillers] fillers taken out"

# Apply the patch
# The patch names every cell and net by its name in this database, so a name that is not found
# stops the stage.
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "patch: no net $name"
  }
  return $net
}

proc find_pin {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: cell $inst_name has no pin $pin"
  }
  return $iterm
}

set ::added_cells {}
set ::removed_cells {}
set ::touched_nets {}

proc eco_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    error "patch: net $name exists"
  }
}

proc eco_inst {name master x y} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "patch: no cell master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  if {$inst eq "NULL"} {
    error "patch: cell $name exists"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added_cells $inst
}

proc eco_connect {inst_name pin net_name} {
  set iterm [find_pin $inst_name $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "patch: $inst_name/$pin is connected already"
  }
  $iterm connect [find_net $net_name]
}

proc eco_disconnect {inst_name pin} {
  set iterm [find_pin $inst_name $pin]
  if {[$iterm getNet] eq "NULL"} {
    error "patch: $inst_name/$pin is not connected"
  }
  $iterm disconnect
}

proc eco_remove {name} {
  set inst [find_inst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  odb::dbInst_destroy $inst
  lappend ::removed_cells $name
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc eco_touch {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    lappend ::touched_nets $net
  }
}

global_route -start_incremental
source $patch_file
global_connect
note "patch: [llength $::added_cells] cells added, [llength $::removed_cells] removed"

# Place the new cells near their spots without moving any other cell
set locked {}
foreach inst [$block getInsts] {
  if {[info exists before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 1] ne [$inst getLocation]} {
    incr moved
  }
}
if {$moved > 0} {
  error "placement moved $moved cells of the start"
}
check_placement
note "placement: [llength $::added_cells] new cells placed, no start cell moved"

# Take the wires off every touched net and every net of a new cell
set rerouted {}
foreach net $::touched_nets {
  dict set rerouted [$net getName] $net
}
foreach inst $::added_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set rerouted [$net getName] $net
    }
  }
}
set wires 0
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
note "routing: [dict size $rerouted] nets to route again, wires taken off $wires"
set channel [open $reports_dir/functional_eco_nets.txt w]
puts $channel [join [lsort [dict keys $rerouted]] "\n"]
close $channel

# Route the touched nets, as the route stage did
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -end_incremental -congestion_report_file $reports_dir/congestion_functional_eco.rpt
write_db $results_dir/eco_place.odb
lassign [route_in_detail $reports_dir Metal5] violations antennas
if {$violations > 0 || $antennas > 0} {
  write_db $results_dir/eco_failed.odb
  error "the ECO route left $violations violations and $antennas antenna violations"
}

# Mend what the new wires miss, on the extracted layout
# Only what fails is repaired: a hold repair with nothing to mend would still pad the narrow
# endpoints of unchanged logic. Setup is repaired below a margin of 0.1 ns, which release 1.0's
# own paths keep (0.41 ns in the flow), so that only paths through the new logic are touched.
set setup_target [env_or ECO_SETUP_TARGET 0.1]
read_corner_parasitics $results_dir functional_eco_routed $sdc_file
report_stage functional_eco_routed
set failing [eco_violations $report routed]
note_slacks "routed"
set short [expr {[sta::worst_slack -max -corner slow] < $setup_target}]
if {$failing > 0 || $short} {
  array set routed {}
  foreach inst [$block getInsts] {
    set routed([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  global_route -start_incremental

  # Hold the start's cells in size and place
  # A resized cell that no longer fits its site would move, so the repair sizes only the new
  # cells and buffers the nets.
  set held {}
  foreach inst [$block getInsts] {
    if {[info exists before([$inst getName])] && ![$inst isDoNotTouch] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setDoNotTouch 1
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count] > 0} {
    repair_design -slew_margin 0 -cap_margin 0
  }
  if {[sta::worst_slack -max -corner slow] < $setup_target} {
    repair_timing -setup -setup_margin $setup_target
  }
  if {[sta::endpoint_violation_count min] > 0} {
    repair_timing -hold -hold_margin 0.03
  }


  # Legalize only the repaired cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists routed($name)] && [lindex $routed($name) 0] eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst [concat $locked $held] {
    $inst setPlacementStatus PLACED
  }
  foreach inst $held {
    $inst setDoNotTouch 0
  }
  set repaired 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists routed($name)] && [lindex $routed($name) 0] eq [[$inst getMaster] getName] &&
        [lindex $routed($name) 1] eq [$inst getLocation]} { continue }
    incr repaired
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set rerouted [$net getName] $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  note "repair: $repaired cells added, resized or moved"
  global_route -end_incremental -congestion_report_file $reports_dir/congestion_functional_eco.rpt
  lassign [route_in_detail $reports_dir Metal5] violations antennas
  if {$violations > 0 || $antennas > 0} {
    write_db $results_dir/eco_failed.odb
    error "the repair route left $violations violations and $antennas antenna violations"
  }
  read_corner_parasitics $results_dir functional_eco_repaired $sdc_file
  report_stage functional_eco_repaired
  eco_violations $report repaired
  note_slacks "repaired"
}

# Count what the ECO changed against the start
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} {
    incr added
    continue
  }
  dict set present $name 1
  if {[lindex $before($name) 0] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[lindex $before($name) 1] ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
foreach name [array names before] {
  if {![dict exists $present $name] && ![string match sg13g2_fill_* [lindex $before($name) 0]]} {
    incr removed
  }
}
note "change: $added cells added, $removed removed, $resized resized, $moved moved, [dict size $rerouted] nets routed again (fillers not counted)"

# Put back every filler that no new, resized or moved cell covers, and fill the rest of the rows
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [lindex $before($name) 1] eq [$inst getLocation]} { continue }
  lappend changed_boxes [$inst getBBox]
}
set kept 0
foreach filler $fillers {
  lassign $filler name master location orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set covered 0
  foreach other $changed_boxes {
    if {[$other xMin] < [$box xMax] && [$other xMax] > [$box xMin] &&
        [$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]} {
      set covered 1
      break
    }
  }
  if {$covered} {
    odb::dbInst_destroy $inst
  } else {
    incr kept
  }
}
filler_placement -prefix ECO_FILLER_ {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
set new_fillers 0
foreach inst [$block getInsts] {
  if {[string match ECO_FILLER_* [$inst getName]]} {
    incr new_fillers
  }
}
note "fill: [expr {[llength $fillers] - $kept}] fillers under new cells left out, $new_fillers new fillers in the gaps"

# Write the result for the finish stage
write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
stage_done functional_eco $start
