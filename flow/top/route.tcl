# Top routing

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
set start [clock seconds]
set design kieserite
set tile_design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/$design]
set tile_dir [env_or TILE_RESULTS_DIR $repo_dir/build/$tile_design]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
file mkdir $reports_dir

read_corners [list $tile_dir/$tile_design.lef $sram_dir/lef/$sram_cell.lef] \
  [list $tile_dir/${tile_design}_slow.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
  [list $tile_dir/${tile_design}_fast.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]
read_db $results_dir/5_cts.odb
read_built_timing [find_sdc $design]

# Guard the gates behind the tiles' outputs against the tiles' wires
place_load_diodes $tile_design
global_connect
detailed_placement

# Route signals on Metal2 to Metal5
# Metal2 carries the cells' pin access and Metal3 the channels between SRAMs and
# tiles, so both keep more room in hand.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Route globally and stop on overflow
# The failed database is kept beside the congestion report for a look at the hot spots.
if {[catch {global_route -congestion_report_file $reports_dir/congestion.rpt} message]} {
  write_db $results_dir/6_global_route_failed.odb
  error "global route failed: $message"
}
stage_done global_route $start

# Repair design rules, setup and hold on the global routes
estimate_parasitics -global_routing
report_stage global_route
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [env_or SETUP_SLACK_MARGIN 0.0]
repair_timing -hold -hold_margin [env_or HOLD_SLACK_MARGIN 0.1]
repair_design -slew_margin 10 -cap_margin 10
buffer_bare_inputs
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repaired.rpt
stage_done repair_timing $start

# Guard long wires with diodes before the detailed route
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement

# Report against the mean arrival of the repaired tree
read_built_timing [find_sdc $design]
estimate_parasitics -global_routing
report_stage global_route_repaired

# Route in detail
lassign [route_in_detail $reports_dir Metal5] violations antennas
stage_done detailed_route $start
if {$violations > 0 || $antennas > 0} {
  write_db $results_dir/6_route_failed.odb
  write_def $results_dir/6_route_failed.def
  error "detailed route left $violations violations and $antennas antenna violations"
}

write_db $results_dir/6_route.odb
write_def $results_dir/6_route.def
stage_done route $start
