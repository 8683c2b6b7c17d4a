# Tile routing

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
set start [clock seconds]
set design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/$design]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
file mkdir $reports_dir

read_corners
read_db $results_dir/5_cts.odb
read_built_timing [find_sdc $design]

# Guard the input pins against the top's wires
place_pin_diodes
global_connect
detailed_placement

# Keep signals on Metal2 to Metal4, under the Metal5 straps
# Metal2 carries the cells' pin access, so it keeps the most room in hand.
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

# Route globally and stop on overflow
# The failed database is kept beside the congestion report for a look at the hot spots.
if {[catch {global_route -congestion_report_file $reports_dir/congestion.rpt} message]} {
  write_db $results_dir/6_global_route_failed.odb
  error "global route failed: $message"
}
stage_done global_route $start

# Repair design rules, setup and hold on the global routes
# Setup reads about 0.4 ns worse on global routes than once extracted, so only paths
# beyond that are repaired here. The ECO stage mends what the extracted layout still misses,
# which keeps repair buffers out of a tile that must stay at 66 %. The low-profile tile reads
# only about 0.2 ns worse, so it repairs from a smaller margin.
estimate_parasitics -global_routing
report_stage global_route
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin [env_or ROUTE_SETUP_MARGIN -0.3]
repair_timing -hold -hold_margin [env_or HOLD_SLACK_MARGIN 0.05]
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
lassign [route_in_detail $reports_dir Metal4] violations antennas
stage_done detailed_route $start
if {$violations > 0 || $antennas > 0} {
  write_db $results_dir/6_route_failed.odb
  write_def $results_dir/6_route_failed.def
  error "detailed route left $violations violations and $antennas antenna violations"
}

write_db $results_dir/6_route.odb
write_def $results_dir/6_route.def
stage_done route $start
