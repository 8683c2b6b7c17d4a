# Synthesis of one level

set top $::env(DESIGN_TOP)
set results $::env(RESULTS_DIR)
file mkdir $results
puts "synthesis: $top into $results"
set_thread_count $::env(THREADS)

# Read the slow corner, macros last
foreach lib $::env(LIB_FILES) {
  puts "synthesis: reading $lib"
  read_liberty $lib
}
read_lef {*}$::env(LEF_FILES)
set_dont_use $::env(DONT_USE_CELLS)

# Free the clock gate with a test enable, which the library bars, for the instances in the RTL
unset_dont_use sg13g2_slgcp_1

# Keep every register of the RTL, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_INPUTS)

# Gate the clocks of registers with an enable
# Each gate is the kit's gate with a test enable, which synthesis ties low and the
# scan step moves onto scan_en. At most eight registers stand behind a gate, the
# library's fanout limit, so the clock tree needs no buffer behind it. The link
# and result registers of the PEs and the context selects launch the tile's
# tightest paths and are written in most cycles, so they keep their multiplexers.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 3 -max_bits 8 \
  -except {*alu_reg* *route_reg* *product_reg* *select_ls* *.select*}

# Read the RTL
set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
set defines {}
foreach define [expr {[info exists ::env(RTL_DEFINES)] ? $::env(RTL_DEFINES) : {}}] {
  lappend defines -define $define
}
read_rtl -top $top {*}$boxes {*}$defines {*}$::env(RTL_FILES)

# Read the constraints
puts "synthesis: constraints $::env(SDC_FILE)"
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Time ports from the registers' clock
# The port budgets count from the mean clock arrival at the registers, so the estimate of the clock
# tree must not be charged to the ports. A zero network latency makes every clock arrive as given.
set_clock_latency 0 [all_clocks]

# Build
synthesize -effort high -stages $results/stages
write_hints $results/hints

# Write the netlist and reports
puts "synthesis: [llength [get_cells -quiet -filter {ref_name == sg13g2_slgcp_1}]] clock gates in the netlist"
write_netlist $results/synth.v
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_estimate > $results/synth_estimate.txt
report_checks -path_count 20 > $results/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/synth_design_rules.txt
puts "synthesis: wrote $results/synth.v"
