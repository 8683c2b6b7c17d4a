# Tile pins

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set results_dir [env_or RESULTS_DIR $repo_dir/build/pd_tile]

read_views
read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set pin_length 0.8
set pin_width 0.2

# List the bits of a port bus in index order
proc bus_bits {name} {
  set bits {}
  foreach bterm [$::block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    error "port $name not found"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Pair an east bus with a west bus bit by bit
# A slot holds an east and a west pin at one offset. An empty name leaves that
# edge free at the slot's offset.
proc pair_slots {east west {first 0} {last end}} {
  set east_bits [lrange [bus_bits $east] $first $last]
  set west_bits [lrange [bus_bits $west] $first $last]
  set slots {}
  foreach east_bit $east_bits west_bit $west_bits {
    lappend slots [list $east_bit $west_bit]
  }
  return $slots
}

# Interleave two slot lists, so that both directions of a link stay together
proc interleave {first_slots second_slots} {
  set slots {}
  foreach first $first_slots second $second_slots {
    if {$first ne ""} { lappend slots $first }
    if {$second ne ""} { lappend slots $second }
  }
  return $slots
}

# Build the test and configuration band, from the south end up
# Each scan chain's out and return pins sit side by side, where the top
# loops them at the east end of the row.
set test_slots [interleave [pair_slots scan_out scan_in] [pair_slots scan_ret_e_in scan_ret_w_out]]
set test_slots [concat $test_slots [pair_slots cfg_e_out cfg_w_in]]

# Build the mesh band, from the north down
# The north PE's straight links come first and the south PE's last, with the
# diagonals, which join the two rows, in between at mid-height.
set link_width 17
set mesh_slots {}
foreach link {0 2 3 1} {
  set first [expr {$link * $link_width}]
  set last [expr {$first + $link_width - 1}]
  set mesh_slots [concat $mesh_slots [interleave \
    [pair_slots mesh_e_out mesh_w_in $first $last] \
    [pair_slots mesh_e_in mesh_w_out $first $last]]]
}

# Build the load-store band, slot by slot from the mesh up
# Request slot k and response slot k of a tile line up with those of its
# neighbours, and the slots that only the west edge has come last, at the north end.
set response_width 16
set request_bits [bus_bits lsu_req_w_out]
set response_bits [bus_bits lsu_rsp_w_in]
set request_in [bus_bits lsu_req_e_in]
set response_out [bus_bits lsu_rsp_e_out]
set lsu_slots {}
set slot_count [expr {[llength $response_bits] / $response_width}]
set request_width [expr {[llength $request_bits] / $slot_count}]
for {set slot 0} {$slot < $slot_count} {incr slot} {
  for {set bit 0} {$bit < $request_width} {incr bit} {
    set index [expr {$slot * $request_width + $bit}]
    lappend lsu_slots [list [lindex $request_in $index] [lindex $request_bits $index]]
  }
  for {set bit 0} {$bit < $response_width} {incr bit} {
    set index [expr {$slot * $response_width + $bit}]
    lappend lsu_slots [list [lindex $response_out $index] [lindex $response_bits $index]]
  }
}

# Spread a band's slots over a stretch of the edge, in whole tracks
proc band_pitch {count low high max_tracks} {
  set tracks [expr {int(floor(($high - $low) / $::track_y / $count))}]
  if {$tracks > $max_tracks} { set tracks $max_tracks }
  if {$tracks < 2} {
    error "$count pins do not fit between $low and $high um"
  }
  return $tracks
}

# Centre the mesh band on the tile's mid-height, where the two PE rows meet
# It may take up to 40 % of the edge.
set edge_clearance 20.0
set band_gap 10.0
set mesh_tracks [band_pitch [llength $mesh_slots] 0 [expr {$die_height * 0.4}] 4]
set mesh_span [expr {([llength $mesh_slots] - 1) * $mesh_tracks}]
set mesh_top [expr {int(round($die_height / 2 / $track_y)) + $mesh_span / 2}]
set mesh_bottom [expr {$mesh_top - $mesh_span}]

# Fit the load-store band above the mesh and the test band below it
set lsu_low [expr {$mesh_top * $track_y + $band_gap}]
set lsu_tracks [band_pitch [llength $lsu_slots] $lsu_low [expr {$die_height - $edge_clearance}] 4]
set lsu_first [expr {int(ceil($lsu_low / $track_y))}]
set test_high [expr {$mesh_bottom * $track_y - $band_gap}]
set test_tracks [band_pitch [llength $test_slots] $edge_clearance $test_high 4]
set test_first [expr {int(ceil($edge_clearance / $track_y))}]

# Give every slot its track
set placements {}
for {set i 0} {$i < [llength $mesh_slots]} {incr i} {
  lappend placements [list [expr {$mesh_top - $i * $mesh_tracks}] [lindex $mesh_slots $i]]
}
for {set i 0} {$i < [llength $lsu_slots]} {incr i} {
  lappend placements [list [expr {$lsu_first + $i * $lsu_tracks}] [lindex $lsu_slots $i]]
}
for {set i 0} {$i < [llength $test_slots]} {incr i} {
  lappend placements [list [expr {$test_first + $i * $test_tracks}] [lindex $test_slots $i]]
}
foreach {band first tracks count} [list \
  load-store $lsu_first $lsu_tracks [llength $lsu_slots] \
  mesh $mesh_bottom $mesh_tracks [llength $mesh_slots] \
  "test and configuration" $test_first $test_tracks [llength $test_slots]] {
  puts [format "%s band: %d slots every %d tracks from y %.2f to %.2f um" $band $count $tracks \
    [expr {$first * $track_y}] [expr {($first + ($count - 1) * $tracks) * $track_y}]]
}

# Put each slot's pins on Metal3 at the same offset on both edges
set east_x [expr {$die_width - $pin_length / 2}]
set west_x [expr {$pin_length / 2}]
foreach placement $placements {
  lassign $placement track slot
  lassign $slot east west
  set y [expr {$track * $track_y}]
  if {$east ne ""} {
    place_pin -pin_name $east -layer Metal3 -location [list $east_x $y] -pin_size [list $pin_length $pin_width]
  }
  if {$west ne ""} {
    place_pin -pin_name $west -layer Metal3 -location [list $west_x $y] -pin_size [list $pin_length $pin_width]
  }
}

# Put clock, reset and test controls on Metal2 at the middle of the south edge
set south_pins {clk rst_n scan_en test_mode}
set south_step 10
set centre [expr {int(round($die_width / 2 / $track_x))}]
set first [expr {$centre - $south_step * ([llength $south_pins] - 1) / 2}]
foreach name $south_pins {
  place_pin -pin_name $name -layer Metal2 -location [list [expr {$first * $track_x}] [expr {$pin_length / 2}]] \
    -pin_size [list $pin_width $pin_length]
  incr first $south_step
}

# Check that every port is placed and every pair lines up
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
set misaligned 0
foreach placement $placements {
  lassign [lindex $placement 1] east west
  if {$east eq "" || $west eq ""} { continue }
  set east_y [[[$block findBTerm $east] getBBox] yCenter]
  set west_y [[[$block findBTerm $west] getBBox] yCenter]
  if {$east_y != $west_y} {
    puts "misaligned pair $east $west"
    incr misaligned
  }
}
puts "pin check: $unplaced unplaced, $misaligned misaligned pairs"
if {$unplaced > 0 || $misaligned > 0} {
  error "pin placement incomplete"
}

write_db $results_dir/2_pins.odb
stage_done pins $start
