# Kieserite tile constraints

# Select the mode
# The layout flow runs without a sign-off mode and leaves scan_en and test_mode free, so that the
# shift paths are timed and repaired at the core period. Sign-off names func or shift.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {flow func shift}} {
  error "kieserite_tile.sdc: unknown mode $mode"
}

# Synthesis margin
# Synthesis builds against a larger setup uncertainty, since its estimate leaves out the scan flops,
# the clock tree's skew and the long wires of the layout. Layout and sign-off leave it at 0.
if {[info exists ::env(SYNTHESIS_SETUP_MARGIN)]} {
  set setup_margin $::env(SYNTHESIS_SETUP_MARGIN)
} else {
  set setup_margin 0.0
}

# Outline
# The low-profile derivative (OUTLINE h900) has its own port budgets below.
if {[info exists ::env(OUTLINE)]} {
  set outline $::env(OUTLINE)
} else {
  set outline strip
}
if {$outline ni {strip h900}} {
  error "kieserite_tile.sdc: unknown outline $outline"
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
  # Chains shift with scan_en and test_mode high and the reset held released.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports rst_n]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits {*}[get_ports "$name\[$bit\]"]
  }
  return $bits
}

# Reset and test inputs
# The top releases rst_n from its synchronizer and carries it along the strip below the tiles, which
# takes up to 3.0 ns. scan_en and test_mode travel the same way.
set_input_delay {*}$outside -max 3.0 [get_ports {rst_n scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {rst_n scan_en test_mode}]

# Mesh links
# A neighbor's link register reaches its edge pin within 1.5 ns. The channel (0.1 ns) and the skew
# between adjacent tiles (0.1 ns) come on top, so a link arrives 1.7 ns after the mean clock.
# Adjacent tiles' mean arrivals differed by 0.075 ns at most in release 1.3.
# The low-profile tile (OUTLINE h900) is 35 % wider, so both sides of the link carry about 0.1 mm
# more wire. Its channel allowance is 0.05 ns: the 19.68 um crossing itself takes a few
# picoseconds, and release 1.4's flat top met every neighbor path by 0.42 ns or more.
set mesh_launch 1.5
if {$outline eq "h900"} {
  set channel 0.05
} else {
  set channel 0.1
}
set adjacent_skew 0.1
set mesh_in [get_ports {mesh_w_in* mesh_e_in*}]
set mesh_out [get_ports {mesh_w_out* mesh_e_out*}]
set_input_delay {*}$outside -max [expr {$mesh_launch + $channel + $adjacent_skew}] $mesh_in
set_input_delay {*}$outside -min 0.0 $mesh_in
set_output_delay {*}$outside -max [expr {$core_period - $mesh_launch}] $mesh_out
set_output_delay {*}$outside -min 0.0 $mesh_out

# Load-store requests
# A tile's own request leaves its register and reaches the west pin within 1.0 ns. Each
# feedthrough crossing of a tile and its channel gets 0.8 ns: the routed tile crosses in
# about 0.37 ns, and the budget also covers the clock uncertainty, OCV and the layout
# flow's uncredited clock derate. A slot reaches an east edge after at most four
# crossings, at 4.2 ns, and leaves the west edge of tile 0 at 5.0 ns.
set own_reach 1.0
set request_crossing 0.8
set request_in [expr {$own_reach + 4 * $request_crossing}]
set_input_delay {*}$outside -max $request_in [get_ports lsu_req_e_in*]
set_input_delay {*}$outside -min 0.0 [get_ports lsu_req_e_in*]
set request_bits [llength [get_ports lsu_req_w_out*]]
set request_width [expr {$request_bits / 6}]
set own_request [bus_bits lsu_req_w_out 0 [expr {$request_width - 1}]]
set passed_requests [bus_bits lsu_req_w_out $request_width [expr {$request_bits - 1}]]
set_output_delay {*}$outside -max [expr {$core_period - $own_reach}] $own_request
set_output_delay {*}$outside -max [expr {$core_period - $request_in - $request_crossing}] $passed_requests
set_output_delay {*}$outside -min 0.0 [get_ports lsu_req_w_out*]

# Load-store responses
# The top's return register drives the slots into tile 0 by 1.0 ns, and each crossing of a
# tile gets 0.7 ns, so slot 0 may have crossed five tiles and arrives 4.5 ns after the mean
# clock. The slots passed on arrive after 1.0 ns and leave the east edge one crossing later.
# A crossing of the low-profile tile takes 0.8 ns, so the top's share falls to 0.5 ns, which
# release 1.4's flat top met by over 2 ns, and slot 0 still arrives at 4.5 ns.
if {$outline eq "h900"} {
  set response_in 0.5
  set response_crossing 0.8
} else {
  set response_in 1.0
  set response_crossing 0.7
}
set own_response [bus_bits lsu_rsp_w_in 0 15]
set passed_responses [bus_bits lsu_rsp_w_in 16 95]
set_input_delay {*}$outside -max [expr {$response_in + 5 * $response_crossing}] $own_response
set_input_delay {*}$outside -max $response_in $passed_responses
set_input_delay {*}$outside -min 0.0 [get_ports lsu_rsp_w_in*]
set_output_delay {*}$outside -max [expr {$core_period - $response_in - $response_crossing}] [get_ports lsu_rsp_e_out*]
set_output_delay {*}$outside -min 0.0 [get_ports lsu_rsp_e_out*]

# Configuration chain
# The chain register reaches the east pin within 1.4 ns, and the link's channel and skew come on top.
set chain_launch 1.4
set_input_delay {*}$outside -max [expr {$chain_launch + $channel + $adjacent_skew}] [get_ports cfg_w_in*]
set_input_delay {*}$outside -min 0.0 [get_ports cfg_w_in*]
set_output_delay {*}$outside -max [expr {$core_period - $chain_launch}] [get_ports cfg_e_out*]
set_output_delay {*}$outside -min 0.0 [get_ports cfg_e_out*]

# Scan chains
# The lockup latch at scan_out opens on the falling edge. In shift it must present its bit 12.0 ns
# after the mean clock, and the next tile sees it 0.3 ns later (channel and skew), which leaves
# 7.1 ns to its first flop. At the core period the latch presents its bit 4.0 ns after the mean
# clock and the next tile sees it by 4.6 ns, which leaves 1.4 ns to its first flop.
if {$mode eq "shift"} {
  set scan_out_delay 8.0
  set scan_in_delay 12.3
} else {
  set scan_out_delay 2.0
  set scan_in_delay 4.6
}
set_input_delay {*}$outside -max $scan_in_delay [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_out_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# The scan return is a bare feedthrough with no clock of its own. Bound each crossing to
# 0.6 ns, which leaves the shift path at the east end of the row its margin.
set_max_delay 0.6 -from [get_ports scan_ret_e_in*] -to [get_ports scan_ret_w_out*]
