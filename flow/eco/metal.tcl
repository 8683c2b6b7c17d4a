# Top metal-only ECO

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
set eco_layers [env_or ECO_LAYERS {Metal1 Metal2 Metal3}]
set top_layer Metal5
file mkdir $reports_dir
set report $reports_dir/metal_eco.rpt
file delete $report

proc note {line} {
  puts "metal eco: $line"
  set channel [open $::report a]
  puts $channel $line
  close $channel
}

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
set tech [[ord::get_db] getTech]
set sdc_file [find_sdc $design]

# Time the start, extracted as the result will be
read_corner_parasitics $results_dir metal_eco_start $sdc_file
report_stage metal_eco_before
eco_violations $report before
note_slacks "start"
set start_setup [sta::worst_slack -max -corner slow]
set start_hold [sta::worst_slack -min -corner fast]

# Note every cell's master and place, and each net's pins
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Apply the patch
# The patch names spare cells and nets of this database. A name that is not found stops the stage.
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

set ::used_spares {}
set ::new_pins {}

proc eco_new_net {name} {
  if {[odb::dbNet_create $::block $name] eq "NULL"} {
    error "patch: net $name exists"
  }
}

# Free a spare cell and the tie nets of its inputs for editing
proc eco_use_spare {name} {
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      $net setDoNotTouch 0
    }
  }
  lappend ::used_spares $inst
}

proc eco_move_pin {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: cell $inst_name has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  lappend ::new_pins $iterm
}

source $patch_file
foreach inst $::used_spares {
  $inst setDoNotTouch 1
}
note "patch: [llength $::used_spares] spare cells used, [llength $::new_pins] pins moved"

# Take the wires off the nets that are routed anew
# A tie net whose every load is now logic keeps its driver alone and no wire: sign-off counts a tie
# cell with its output on no net as a removed cell.
set rerouted {}
foreach name $::eco_rerouted_nets {
  set net [find_net $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}

# Shapes of a net's wire, as {layer x1 y1 x2 y2 kind}
proc wire_shapes {net} {
  set itr [odb::dbWireShapeItr]
  $itr begin [$net getWire]
  set shape [odb::dbShape]
  set shapes {}
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set box [$via getBBox]
      set x [expr {[$shape xMin] - [$box xMin]}]
      set y [expr {[$shape yMin] - [$box yMin]}]
      foreach via_box [$via getBoxes] {
        lappend shapes [list [$via_box getTechLayer] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
          [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}] via]
      }
    } else {
      lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
    }
  }
  return $shapes
}

proc shapes_touch {a b} {
  lassign $a layer_a ax1 ay1 ax2 ay2
  lassign $b layer_b bx1 by1 bx2 by2
  return [expr {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}]
}

# Operations of a wire, to write it again after the route
proc wire_operations {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH} {
      lappend operations [list path [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
      lappend operations [list junction [$decoder getJunctionValue] [$decoder getLayer]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend operations [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lappend operations [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend operations [list via [$decoder getJunctionId] [$decoder getTechVia]]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lappend operations [list rect {*}[$decoder getRect]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      lappend operations [list iterm [$decoder getITerm]]
    } else {
      error "wire of [[$wire getNet] getName] holds operation $op, which the ECO does not copy"
    }
  }
  return $operations
}

proc write_operations {wire operations} {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set junction {}
  foreach operation $operations {
    set kind [lindex $operation 0]
    if {$kind eq "path"} {
      $encoder newPath [lindex $operation 1] ROUTED
    } elseif {$kind eq "junction"} {
      $encoder newPath $junction([lindex $operation 1]) ROUTED
    } elseif {$kind eq "point"} {
      set junction([lindex $operation 1]) [$encoder addPoint {*}[lrange $operation 2 end]]
    } elseif {$kind eq "via"} {
      set junction([lindex $operation 1]) [$encoder addTechVia [lindex $operation 2]]
    } elseif {$kind eq "rect"} {
      $encoder addRect {*}[lrange $operation 1 end]
    } elseif {$kind eq "iterm"} {
      $encoder addITerm [lindex $operation 1]
    }
  }
  $encoder end
}

# Hold the wires of the nets that gain a branch
# The router would route such a net anew on the ECO's layers, and its wire above them would go.
# So for the route each held net keeps one piece of its wire, on the ECO's layers and nearest its
# new pins, as a pin; the rest of its wire stands as obstructions, and its old cell pins are set
# aside. Only the branch from the new pins to that piece is routed, and it is joined to the saved
# wire afterwards.
set held {}
set taps {}
set obstructions {}
set index 0
foreach name $::eco_held_nets {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "held net $name has no wire"
  }
  set branch_pins {}
  set old_pins {}
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $::new_pins $iterm] >= 0} {
      lappend branch_pins $iterm
    } else {
      lappend old_pins $iterm
    }
  }
  set x 0
  set y 0
  foreach iterm $branch_pins {
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x / double([llength $branch_pins])}]
    set y [expr {$y + $pin_y / double([llength $branch_pins])}]
  }
  set shapes [wire_shapes $net]
  set tap ""
  set tap_distance 1e18
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 kind
    if {$kind ne "wire" || [lsearch -exact [lrange $eco_layers 1 end] [$layer getName]] < 0} {
      continue
    }
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    if {$dx + $dy < $tap_distance} {
      set tap_distance [expr {$dx + $dy}]
      set tap $shape
    }
  }
  if {$tap eq ""} {
    error "held net $name has no wire on [lrange $eco_layers 1 end] to join"
  }
  set saved [wire_operations $wire]
  odb::dbWire_destroy $wire
  foreach iterm $old_pins {
    $iterm disconnect
  }
  set bterm [odb::dbBTerm_create $net eco_tap_$index]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  lassign $tap layer x1 y1 x2 y2
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  foreach shape $shapes {
    if {[shapes_touch $shape $tap]} {
      continue
    }
    lassign $shape layer x1 y1 x2 y2
    lappend obstructions [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  lappend held [list $net $saved $old_pins $bterm]
  note [format "hold %s: joined on %s at %.1f um from its new pins, %d shapes held" $name [[lindex $tap 0] getName] \
    [expr {$tap_distance / 1000.0}] [llength $shapes]]
  incr index
}

# Route the touched nets on the ECO's layers
# Every other net keeps its wire: the router loads sound wires and routes only what is open. A
# neighbour may still be moved to make way, so each net near the touched pins whose wire lies on the
# ECO's layers is held to them.
set routed_nets [concat $rerouted [lmap entry $held {lindex $entry 0}]]
set layer_range [lindex $eco_layers 0]-[lindex $eco_layers end]
set_net_routing -layers $layer_range $routed_nets
set area [[lindex $::new_pins 0] getBBox]
set x1 [$area xMin]
set y1 [$area yMin]
set x2 [$area xMax]
set y2 [$area yMax]
foreach iterm $::new_pins {
  set box [$iterm getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set margin [expr {50 * [$block getDbUnitsPerMicron]}]
set neighbours {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $routed_nets $net] >= 0} {
    continue
  }
  set box [$wire getBBox]
  if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin || [$box yMax] < $y1 - $margin ||
      [$box yMin] > $y2 + $margin} {
    continue
  }
  set low 1
  foreach shape [wire_shapes $net] {
    if {[lsearch -exact $eco_layers [[lindex $shape 0] getName]] < 0 && [[lindex $shape 0] getType] eq "ROUTING"} {
      set low 0
      break
    }
  }
  if {$low} {
    lappend neighbours $net
  }
}
set_net_routing -layers $layer_range $neighbours
note "route: [llength $neighbours] neighbours with wire on $layer_range alone are held to those layers"
file delete -force $reports_dir/metal_eco_drc.rpt
detailed_route -output_drc $reports_dir/metal_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
  -verbose 1
set violations [count_route_violations $reports_dir/metal_eco_drc.rpt]
note "route: [llength $rerouted] nets routed anew, [llength $held] branches, $violations router violations"

# Join each branch to the held wire, and give the net back its cell pins
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $held {
  lassign $entry net saved old_pins bterm
  odb::dbBTerm_destroy $bterm
  foreach iterm $old_pins {
    $iterm connect $net
  }
  set branch [$net getWire]
  if {$branch eq "NULL"} {
    error "held net [$net getName] got no branch"
  }
  set branch_net [odb::dbNet_create $block eco_join_branch]
  set copy [odb::dbWire_create $branch_net]
  $copy append $branch
  odb::dbWire_destroy $branch
  set joined [odb::dbWire_create $net]
  write_operations $joined $saved
  $joined append $copy
  odb::dbNet_destroy $branch_net
}
global_connect

# Check the joined wires
file delete -force $reports_dir/metal_eco_check.rpt
detailed_route -check_only -output_drc $reports_dir/metal_eco_check.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer $top_layer -verbose 1
set violations [count_route_violations $reports_dir/metal_eco_check.rpt]
set wiring_faults [check_wiring -verbose]
set antennas [check_antennas -report_file $reports_dir/metal_eco_antennas.rpt]
note "check: $violations router violations, $wiring_faults wiring faults, $antennas antenna violations"
if {$violations > 0 || $antennas > 0} {
  write_db $results_dir/metal_eco_failed.odb
  error "the metal-only ECO left $violations router violations and $antennas antenna violations"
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
  } elseif {[lindex $before($name) 1] ne [$inst getLocation] || [lindex $before($name) 2] ne [$inst getOrient]} {
    incr moved
  }
}
set removed [expr {[array size before] - [dict size $present]}]
note "change: $added cells added, $removed removed, $resized resized, $moved moved"
if {$added + $removed + $resized + $moved > 0} {
  error "a metal-only ECO must leave every cell as it is"
}

# Time the extracted result at both corners
file delete -force $reports_dir/metal_eco_changed_paths.rpt
read_corner_parasitics $results_dir metal_eco_routed $sdc_file
report_stage metal_eco_routed
set failing [eco_violations $report routed]
note_slacks "routed"
if {$failing > 0} {
  write_db $results_dir/metal_eco_failed.odb
  error "the metal-only ECO leaves $failing timing or electrical violations"
}

# Note the slack of the changed register inputs at both corners
foreach pin_name $::eco_sink_pins {
  set pin [get_pins $pin_name]
  foreach corner {slow fast} {
    set setup_path [find_timing_paths -to $pin -path_delay max -corner $corner]
    set hold_path [find_timing_paths -to $pin -path_delay min -corner $corner]
    note [format "changed input %s at the %s corner: setup %.3f ns, hold %.3f ns" $pin_name $corner \
      [get_property $setup_path slack] [get_property $hold_path slack]]
  }
  report_checks -to $pin -path_delay min_max -corner slow -format full_clock_expanded >> $reports_dir/metal_eco_changed_paths.rpt
  report_checks -to $pin -path_delay min_max -corner fast -format full_clock_expanded >> $reports_dir/metal_eco_changed_paths.rpt
}

# Give no margin away
# A small loss may come from extraction alone, so 1 ps is allowed.
set routed_setup [sta::worst_slack -max -corner slow]
set routed_hold [sta::worst_slack -min -corner fast]
if {$routed_setup < $start_setup - 0.001 || $routed_hold < $start_hold - 0.001} {
  write_db $results_dir/metal_eco_failed.odb
  error [format "the ECO loses margin: setup %.3f ns against %.3f, hold %.3f ns against %.3f" \
    $routed_setup $start_setup $routed_hold $start_hold]
}

# Write the result for the finish stage
write_db $results_dir/7_eco.odb
write_def $results_dir/7_eco.def
stage_done metal_eco $start
