# Top ECO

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
read_db $results_dir/6_route.odb
read_built_timing [find_sdc $design]

# Route signals on Metal2 to Metal5, as the route stage did
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

run_eco $design $results_dir $reports_dir Metal5
stage_done eco $start
