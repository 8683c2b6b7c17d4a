# Tile clock tree

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
set start [clock seconds]
set design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/$design]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
file mkdir $reports_dir

read_corners
read_db $results_dir/4_place.odb
read_timing [find_sdc $design]
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

# Build the tree from the clock pin on the south edge
# The library's fanout limit of 8 holds on clock nets too, so no leaf cluster is larger.
# Buffers of drive 4 and up keep the tree to seven levels, and every port budget pays
# 5 % of its latency twice through the derates.
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  {*}[env_or CTS_ARGS ""]
set_propagated_clock [all_clocks]
stage_done clock_tree_synthesis $start

# Read the constraints again against the tree
read_built_timing [find_sdc $design]
estimate_parasitics -placement
report_stage cts_before_repair

# Repair setup, then hold at both corners
repair_timing -setup -setup_margin [env_or SETUP_SLACK_MARGIN 0.05]
repair_timing -hold -hold_margin [env_or HOLD_SLACK_MARGIN 0.05]
stage_done repair_timing $start

# Legalise
detailed_placement
check_placement

# Report against the mean arrival of the repaired tree
read_built_timing [find_sdc $design]
estimate_parasitics -placement
report_stage cts
report_cts -out_file $reports_dir/cts.rpt

write_db $results_dir/5_cts.odb
write_def $results_dir/5_cts.def
stage_done cts $start
