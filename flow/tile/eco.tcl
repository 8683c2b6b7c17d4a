# Tile ECO

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
set start [clock seconds]
set design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/$design]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
file mkdir $reports_dir

read_corners
read_db $results_dir/6_route.odb
read_built_timing [find_sdc $design]

# Keep signals under the Metal5 straps, as the route stage did
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4 0.15

run_eco $design $results_dir $reports_dir Metal4
stage_done eco $start
