# Kieserite top constraints

# Select the mode
# The layout flow runs without a sign-off mode and leaves scan_en and test_mode free, so that the
# shift paths are timed and repaired. Sign-off names func or shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "kieserite.sdc: unknown mode $mode"
}

# Synthesis margin
# Synthesis builds against a larger setup uncertainty, since its estimate leaves out the scan flops,
# the clock tree's skew and the long wires of the layout. Layout and sign-off leave it at 0.
if {[info exists ::env(SYNTHESIS_SETUP_MARGIN)]} {
  set setup_margin $::env(SYNTHESIS_SETUP_MARGIN)
} else {
  set setup_margin 0.0
}

# Core clock
set core_period 6.0
if {$mode eq "shift"} {
  create_clock -name clk -period 20.0 [get_ports clk]
  set_clock_uncertainty -setup 0.60 [get_clocks clk]
} else {
  create_clock -name clk -period $core_period [get_ports clk]
  set_clock_uncertainty -setup [expr {0.18 + $setup_margin}] [get_clocks clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
if {$mode eq "shift"} {
  create_clock -name fabric_clk -period 20.0 [get_ports fabric_clk]
  set_clock_uncertainty -setup 0.60 [get_clocks fabric_clk]
} else {
  create_clock -name fabric_clk -period 10.0 [get_ports fabric_clk]
  set_clock_uncertainty -setup [expr {0.30 + $setup_margin}] [get_clocks fabric_clk]
}
set_clock_uncertainty -hold 0.05 [get_clocks fabric_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# Test controls
if {$mode eq "func"} {
  # Mission mode holds the scan enable and the test mode low.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "shift"} {
  # Chains shift with scan_en and test_mode high and both resets held released.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
  set_case_analysis 1 [get_ports fabric_rst_n]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival fabric_clk]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits {*}[get_ports "$name\[$bit\]"]
  }
  return $bits
}

# Stream inputs
set stream_in [get_ports {s_axis_tdata* s_axis_tuser s_axis_tlast s_axis_tvalid m_axis_tready}]
set_input_delay {*}$fabric -max 4.0 $stream_in
set_input_delay {*}$fabric -min 0.0 $stream_in

# Stream and interrupt outputs
set stream_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tuser m_axis_tlast m_axis_tvalid irq_done}]
set_output_delay {*}$fabric -max 5.0 $stream_out
set_output_delay {*}$fabric -min 0.0 $stream_out

# Resets
# Both resets are asserted asynchronously and released through synchronizers in each domain.
# Bound the raw pins to one core period and drop their hold check.
set resets [get_ports {rst_n fabric_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Test inputs
# scan_en and test_mode are static in every sign-off mode. The flow times them from the clock edge
# only so that they are buffered and the shift paths stay active.
set_input_delay {*}$core -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]

# Scan chains
# Chains 0 to 3 run through the tiles and 4 and 5 through the top's core registers, all on clk.
# Chain 6 runs through the fabric registers. The tiles take scan_in 5.0 ns (12.3 ns in shift) after
# the mean clock, and the wire from the south edge to tile 0 takes about 1.2 ns.
set core_scan_in [bus_bits scan_in 0 5]
set core_scan_out [bus_bits scan_out 0 5]
if {$mode eq "shift"} {
  set scan_in_delay 5.0
} else {
  set scan_in_delay 2.0
}
set_input_delay {*}$core -max $scan_in_delay $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_input_delay {*}$fabric -max $scan_in_delay [get_ports {scan_in[6]}]
set_input_delay {*}$fabric -min 0.0 [get_ports {scan_in[6]}]

# A tile chain leaves tile 5 at its lockup latch on the falling edge and returns west through six
# tiles at up to 0.6 ns each, about 16 ns after the rising edge in shift. The tester samples
# scan_out 2.0 ns before the next edge.
set_output_delay {*}$core -max 2.0 $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
set_output_delay {*}$fabric -max 2.0 [get_ports {scan_out[6]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[6]}]
if {$mode ne "shift"} {
  # scan_out carries no function outside shift. Its return path through six tiles from a
  # falling-edge latch is longer than a core period, so it is timed in shift mode alone.
  set_false_path -to [get_ports scan_out*]
}

# Clock-domain crossings
# Every path between clk and fabric_clk goes through the synchronizers (u_sync*), the FIFO's Gray
# pointers or FIFO words that a synchronized pointer qualifies. Stop here when the synchronizers are
# missing, since the bounds below rely on them.
set synchronizers [get_cells -quiet -hierarchical *u_sync*]
if {![llength $synchronizers]} {
  error "kieserite.sdc: no synchronizer instances (u_sync*) in the design"
}

# Bound each crossing to one core period without clock latency, which keeps the bits of a Gray
# pointer within one period of each other, and drop the hold check between the unrelated clocks.
foreach {launch capture} {clk fabric_clk fabric_clk clk} {
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to [get_clocks $capture]
  set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
