# Top power grid

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set tile_design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/pd_top]
set tile_dir [env_or TILE_RESULTS_DIR $repo_dir/build/pd_tile]

read_views [list $tile_dir/$tile_design.lef $sram_dir/lef/$sram_cell.lef] \
  [list $tile_dir/${tile_design}_slow.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
read_db $results_dir/2_pins.odb

# Connect cell, SRAM and tile supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Fit the TopMetal1 pitch to the tile row
# Eight stripe pairs repeat exactly once per tile and channel, so every tile
# sees the same crossings over its Metal5 straps and no stripe ends in a channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_x {}
set tile_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_design} {
    lappend tile_x [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set tile_east [expr {max($tile_east, double([[$inst getBBox] xMax]) / $dbu)}]
  }
}
set tile_x [lsort -real $tile_x]
set tile_pitch [expr {[lindex $tile_x 1] - [lindex $tile_x 0]}]
set stripe_pitch [expr {$tile_pitch / 8}]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set stripe_offset [expr {fmod([lindex $tile_x 0] + 9.0 - $core_west, $stripe_pitch)}]
puts [format "TopMetal1 pitch %.3f um, offset %.3f um" $stripe_pitch $stripe_offset]

# Build the core grid
# TopMetal1 stripes run north-south across the rows, the SRAMs and the tiles, and
# the TopMetal2 straps over them are the top's supply pins.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -pitch $stripe_pitch -offset $stripe_offset
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6

# Feed the rows east of the last tile, which the tile-fitted stripes miss
set core_east [expr {double([[$block getCoreArea] xMax]) / $dbu}]
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -pitch 8.0 -number_of_straps 2 \
  -offset [expr {($tile_east + $core_east) / 2 - 2.0 - $core_west}]

# Join rails, stripes and straps
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# Cross the SRAMs' Metal4 supply pins with Metal5
# Some VDD! pins reach only 39 um up from the pin edge, so the Metal5 pitch of
# 20 um puts at least one VDD stripe over each of them.
define_pdn_grid -name sram_grid -macro -cells $sram_cell -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

# Join the tiles' Metal5 strap pins to the TopMetal1 stripes
define_pdn_grid -name tile_grid -macro -cells $tile_design -voltage_domains CORE
add_pdn_connect -grid tile_grid -layers {Metal5 TopMetal1}

pdngen

write_db $results_dir/3_pdn.odb
stage_done pdn $start
