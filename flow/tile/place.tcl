# Tile placement

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/pd_tile]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
file mkdir $reports_dir

read_views
read_db $results_dir/3_pdn.odb
read_timing [find_sdc $design]
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Swap every flop for its scan twin
source $flow_dir/scan/swap.tcl
source $flow_dir/scan/stitch.tcl
scan_swap scan_en
scan_open_clock_gates scan_en

# Place the spare groups over the core, held in place from here on
# The row guides cover the core and are dropped after global placement, so the
# groups need not keep clear of them.
source $flow_dir/spare_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {double($value) / $dbu}}]
place_spare_groups spare_ [list $core_box] {5 6} 0
global_connect

# Place globally inside the row guides, weighting nets by timing
# The placer's own buffering stays off here, since its new buffers would belong
# to no guide and find room only in the unguided edge strips.
set density [env_or PLACE_DENSITY 0.65]
global_placement -timing_driven -keep_resize_below_overflow 0 -density $density
stage_done global_placement $start

# Stitch the four chains by location
scan_stitch {clk {0 1 2 3}} $results_dir
global_connect

# Drop the row guides, so that repair and the clock tree may put buffers anywhere
set block [ord::get_db_block]
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer every signal port
# A port's neighbour sees only the buffer, so the load and drive that the tile's
# timing view gives hold in the top, where a mesh input would otherwise show the
# whole internal net to the driving tile.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_8

# Fix each input buffer in the row beside its pin
# Left free, repair removes most of them, and a feedthrough input then shows its
# whole wire across the tile (0.1 pF) to the top, where the tied inputs of a tile
# reached a 2 ns slew. The buffers are packed inward from the core edge, row by row.
set core [$block getCoreArea]
set row_step [expr {int(round($row_height * [$block getDbUnitsPerMicron]))}]
set site_step [expr {int(round($site_width * [$block getDbUnitsPerMicron]))}]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]
array set cursor {}
set input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} { continue }
  set buffer {}
  foreach iterm [$net getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set buffer [$iterm getInst]
      break
    }
  }
  if {$buffer eq ""} { continue }
  if {[regexp {_(\d+)$} [[$buffer getMaster] getName] -> drive] && $drive < 8} {
    $buffer swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {$pin_y < [$core yMin]} {
    set side south
    set row_index 0
  } elseif {$pin_x < [$core xMin]} {
    set side west
    set row_index [expr {($pin_y - [$core yMin]) / $row_step}]
  } else {
    set side east
    set row_index [expr {($pin_y - [$core yMin]) / $row_step}]
  }
  lassign [lindex $rows [expr {min($row_index, [llength $rows] - 1)}]] row_y orient
  set width [[$buffer getMaster] getWidth]
  set key $side,$row_index
  if {![info exists cursor($key)]} {
    set cursor($key) [dict get [list west [$core xMin] east [$core xMax] \
      south [expr {[$core xMin] + ($pin_x - [$core xMin]) / $site_step * $site_step}]] $side]
  }
  if {$side eq "east"} {
    set cursor($key) [expr {$cursor($key) - $width}]
    set x $cursor($key)
  } else {
    set x $cursor($key)
    set cursor($key) [expr {$cursor($key) + $width}]
  }
  $buffer setOrient $orient
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  incr input_buffers
}
puts "$input_buffers input buffers fixed beside their pins"

# Refine from the guided places, with timing repair inside the placer
global_placement -incremental -timing_driven -density $density
stage_done incremental_placement $start

# Build the reset tree from the rst_n input buffer
# Leaves of drive 2 reach eight reset pins each within 400 um, and the trunk of
# drive 8 is held out of repair, so setup repair strings no chain on the reset.
source $flow_dir/reset_tree.tcl
set reset_buffer [lindex [get_cells -of_objects [get_nets -of_objects [get_ports rst_n]]] 0]
set reset_net [get_nets -of_objects [get_pins -of_objects $reset_buffer -filter "direction == output"]]
build_reset_tree [get_full_name $reset_net] sg13g2_buf_2 reset_tree_ sg13g2_buf_8

# Repair slew, load and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Legalise
detailed_placement
stage_done detailed_placement $start

# Repair setup at the slow corner with ideal clocks
# The margin is kept for the skew of the tree and for the routed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin [env_or SETUP_SLACK_MARGIN 0.1]
detailed_placement
check_placement
stage_done repair_timing $start

# Report area and slow-corner timing
estimate_parasitics -placement
report_design_area
report_design_area > $reports_dir/place_area.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $reports_dir/place_timing.rpt
report_tns -max -digits 3 >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format short >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
  >> $reports_dir/place_timing.rpt

write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
stage_done place $start
