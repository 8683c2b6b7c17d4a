# Top pins

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set design kieserite
set tile_design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/pd_top]
set tile_dir [env_or TILE_RESULTS_DIR $repo_dir/build/pd_tile]

read_views [list $tile_dir/$tile_design.lef $sram_dir/lef/$sram_cell.lef] \
  [list $tile_dir/${tile_design}_slow.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
read_db $results_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set pin_length 0.8
set pin_width 0.2

# Order ports by a list of name patterns, bus bits by index
proc ordered_ports {patterns} {
  set ordered {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] in {POWER GROUND} || ![string match $pattern $name]} { continue }
      if {[lsearch -exact $ordered $name] >= 0} { continue }
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

# Put a row of pins on Metal2 along the south edge
proc place_south {names first step} {
  set track $first
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list [expr {$track * $::track_x}] [expr {$::pin_length / 2}]] \
      -pin_size [list $::pin_width $::pin_length]
    incr track $step
  }
}

# Find tile 0 and the east edge of the far SRAM column
set tile_x {}
set far_column_east {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master_name eq $tile_design && [regexp {u_tile_0$} [$inst getName]]} {
    set tile_x [expr {double([$box xMin]) / $dbu}]
  }
  if {$master_name eq $sram_cell} {
    set east [expr {double([$box xMax]) / $dbu}]
    if {$far_column_east eq "" || $east < $far_column_east} {
      set far_column_east $east
    }
  }
}

# Place the stream, interrupt, fabric clock and reset, and scan pins
# They are centred under the south-west logic, between the far SRAM column and
# tile 0, where the feeders, the FIFOs and the configuration logic sit.
set stream_pins [ordered_ports {
  scan_in* scan_out* scan_en test_mode fabric_clk fabric_rst_n
  s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid s_axis_tready
  m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tuser m_axis_tdata* irq_done
}]
set stream_step 4
set centre [expr {($far_column_east + $tile_x) / 2}]

# Centre them under the two-page top's crossbar strip instead
# Its columns leave no rows under them, so the stream-side logic stands at the
# strip's south end, between the middle and east SRAM columns.
if {[env_or OUTLINE ""] eq "16k"} {
  set column_west {}
  set column_east {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_cell} {
      lappend column_west [[$inst getBBox] xMin]
      lappend column_east [[$inst getBBox] xMax]
    }
  }
  set strip_west [expr {double([lindex [lsort -integer -unique $column_east] end-1]) / $dbu}]
  set strip_east [expr {double([lindex [lsort -integer -unique $column_west] end]) / $dbu}]
  set centre [expr {($strip_west + $strip_east) / 2}]
}
set first [expr {int(round($centre / $track_x)) - $stream_step * [llength $stream_pins] / 2}]
set last [expr {$first + $stream_step * ([llength $stream_pins] - 1)}]
if {$last * $track_x > $die_width / 3} {
  error "stream pins reach past the west third of the south edge"
}
place_south $stream_pins $first $stream_step

# Place the core clock and reset at the west end of the tile row
set core_first [expr {int(round(($tile_x - 30.0) / $track_x))}]
place_south [ordered_ports {rst_n clk}] $core_first 20

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
puts [format "pin check: %d unplaced; stream pins from x %.2f to %.2f um" \
  $unplaced [expr {$first * $track_x}] [expr {$last * $track_x}]]
if {$unplaced > 0} {
  error "pin placement incomplete"
}

write_db $results_dir/2_pins.odb
stage_done pins $start
