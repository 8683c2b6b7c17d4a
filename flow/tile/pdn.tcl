# Tile power grid

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set results_dir [env_or RESULTS_DIR $repo_dir/build/pd_tile]

read_views
read_db $results_dir/2_pins.odb

# Connect cell supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails, stripes and the strap pins
# The Metal5 straps are the tile's supply pins, which the top's TopMetal1 stripes
# cross. Metal4 stripes stay sparse because Metal4 is also the tile's top signal
# layer; a rail carries under 0.2 uA per um, so 60 um between stripes costs no drop.
define_pdn_grid -name tile_grid -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid tile_grid -layer Metal4 -width 1.2 -pitch 60.0 -offset 15.0
add_pdn_stripe -grid tile_grid -layer Metal5 -width 4.0 -pitch 80.0 -offset 20.0
add_pdn_connect -grid tile_grid -layers {Metal1 Metal4}
add_pdn_connect -grid tile_grid -layers {Metal4 Metal5}
pdngen

write_db $results_dir/3_pdn.odb
stage_done pdn $start
