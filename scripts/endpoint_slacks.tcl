# Worst path of every endpoint

# Load one level, or the flat top with its six tiles, at one corner
# ENDPOINT_LEVEL is tile, top or flat. ENDPOINT_SDC may name another SDC, such as a copy at another
# period. Each endpoint's worst setup and hold path goes to ENDPOINT_OUT as one line of start, end
# and slack.
set level $::env(ENDPOINT_LEVEL)
set out_file $::env(ENDPOINT_OUT)
if {$level eq "flat"} {
  if {[info exists ::env(ENDPOINT_SDC)]} {
    set ::env(FLAT_SDC) $::env(ENDPOINT_SDC)
  }
  source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
} else {
  if {![info exists ::env(SIGNOFF_MODE)]} {
    set ::env(SIGNOFF_MODE) func
  }
  set corner $::env(ENDPOINT_CORNER)
  set dir $::env(ENDPOINT_DIR)
  set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
  array set cell_lib {slow sg13g2_stdcell_slow_1p08V_125C.lib fast sg13g2_stdcell_fast_1p32V_m40C.lib}
  array set sram_lib {slow _slow_1p08V_125C.lib fast _fast_1p32V_m55C.lib}
  read_liberty $platform_dir/lib/$cell_lib($corner)
  if {$level eq "top"} {
    read_liberty $sram_dir/lib/RM_IHPSG13_1P_256x32_c2_bm_bist$sram_lib($corner)
    read_liberty $::env(ENDPOINT_TILE_DIR)/kieserite_tile_$corner.lib
    set design kieserite
  } else {
    set design kieserite_tile
  }
  read_verilog $dir/final.v
  link_design $design
  set ::clock_tree_built 1
  read_spef $dir/final_$corner.spef
  read_sdc $::env(ENDPOINT_SDC)
  set_propagated_clock [all_clocks]
  read_spef $dir/final_$corner.spef
}

# Write every endpoint's worst path
set out [open $out_file w]
set count 0
foreach delay {max min} {
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 1e9] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts $out [format "%s %s %s %.4f" $delay $start $end [get_property $path slack]]
    incr count
  }
}
close $out
if {$count == 0} {
  puts "endpoint slacks: no path timed"
  exit 1
}
puts "endpoint slacks: $count paths written to $out_file"
