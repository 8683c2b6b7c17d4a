# Top finish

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
read_db $results_dir/7_eco.odb
read_built_timing [find_sdc $design]

# Fill the rows
# Decap cells stay out, because beside routed wires they break the Metal1 spacing rule.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement
report_connectivity $reports_dir

# Write the database, DEF and netlist before extraction, which drops the router's patches
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $fill_cells $results_dir/final.v

# Write the abstract that the chip places
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef

# Time the extracted layout, each corner with its own copy of the wires
read_corner_parasitics $results_dir final_flow [find_sdc $design]
report_stage final
stage_done finish $start
