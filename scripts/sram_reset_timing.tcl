# SRAM pins and storage gate enables through a core reset's entry

# A core reset synchronizer's last stage falls at a clk edge, the entry edge E, and its reset tree
# then clears the core domain's registers through their clear arcs. What the clear does must not
# reach, inside the setup or hold window of any edge, an SRAM pin or the gate enable of the core
# domain's clock-gated storage that must outlive the reset (the output FIFO's entries), or a write
# near the reset can land at a wrong row or entry. On the flat routed design, with extracted
# parasitics and the mission mode's constraints, this times every path from a last stage through
# the clear arcs to an SRAM input or to such a gate's enable:
#
#   hold at E       the clear must arrive after E's hold window (no enable is held yet);
#   setup at E+1    the enable register, which samples the same level as the last stage at E, is
#                   held at 0 by case analysis; every path into an SRAM pin or a gate enable whose
#                   check is still live must meet (the SRAM's Liberty conditions its other checks on
#                   A_MEN; a gate enable held at 0 by the register has no live path);
#   setup at E+2    the shortest reset releases the enable register at E+1, so every path must have
#                   settled by E+2 with no enable held.
#
# Without an enable register, setup at E+1 is judged with every enable live. The paths are
# topological: a clear is timed into a register whether or not it already holds its reset value, so a
# live check here can be more pessimistic than any reset that occurs.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set report_dir [setting SRAM_RESET_REPORT_DIR $build_dir/checks/sram_reset]
file mkdir $report_dir
set report_file $report_dir/${corner}.rpt
set report [open $report_file w]
set expected_stages [setting SRAM_RESET_STAGES 7]
set enable_pattern [setting SRAM_RESET_ENABLE u_rst_sync_core.g_sram_run.run_q*]
set gate_pattern [setting SRAM_RESET_GATES u_fifo_out.*]
set gate_cell [setting SRAM_RESET_GATE_CELL sg13g2_slgcp_1]
set expected_gates [setting SRAM_RESET_GATE_COUNT 80]
set failures 0
suppress_msg 1010

proc say {line} {
  puts $line
  puts $::report $line
}

# Find the last stages, the SRAMs and the enable register
set stages {}
foreach cell [get_cells -quiet u_rst_sync_*.stage3*] {
  set name [get_full_name $cell]
  if {[string match u_rst_sync_fabric* $name]} { continue }
  lappend stages $cell
}
if {[llength $stages] != $expected_stages} {
  give_up load "[llength $stages] core reset synchronizer last stages found, $expected_stages expected"
}
set stage_clocks [get_pins -of_objects $stages -filter "direction == input && name == CLK"]
if {[llength $stage_clocks] != $expected_stages} {
  give_up load "[llength $stage_clocks] clock pins on the last stages"
}
set srams [get_cells -quiet -filter "ref_name == $sram_cell" *]
if {![llength $srams]} {
  give_up load "no $sram_cell instance"
}
set sram_pins {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "A_CLK"} {
    lappend sram_pins $pin
  }
}
set gates [get_cells -quiet -filter "ref_name == $gate_cell" $gate_pattern]
if {[llength $gates] != $expected_gates} {
  give_up load "[llength $gates] $gate_cell instances match $gate_pattern, $expected_gates expected"
}
set gate_pins [get_pins -of_objects $gates -filter "direction == input && lib_pin_name == GATE"]
if {[llength $gate_pins] != $expected_gates} {
  give_up load "[llength $gate_pins] GATE pins on the storage gates"
}
set enable_cells [get_cells -quiet $enable_pattern]
set enable_pins [get_pins -quiet -of_objects $enable_cells -filter "direction == output && name == Q"]
if {[llength $enable_cells] != [llength $enable_pins]} {
  give_up load "[llength $enable_cells] SRAM enable registers but [llength $enable_pins] Q pins"
}
say "SRAM pins and storage gate enables through a core reset: corner $corner, mode $::env(SIGNOFF_MODE)"
say "  last stages: [lsort [lmap cell $stages {get_full_name $cell}]]"
say "  SRAMs: [llength $srams] ($sram_cell), input pins other than A_CLK: [llength $sram_pins]"
say "  storage gates: [llength $gates] ($gate_cell under $gate_pattern), GATE pins: [llength $gate_pins]"
say "  enable registers: [llength $enable_cells] ([join [lmap cell $enable_cells {get_full_name $cell}] {, }])"

set sta_preset_clear_arcs_enabled 1
set period [get_property [get_clocks clk] period]

# Judge the worst path into each endpoint of a group
# A check with no path at all is judged too, as 'no path'; a run in which no path reaches any
# endpoint of a group with every enable live fails, since it would show that the clear arcs were
# not timed.
proc judge_edge {item delay endpoints what {shown 25}} {
  set paths [find_timing_paths -from $::stage_clocks -to $endpoints -path_delay $delay \
    -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set count [llength $paths]
  set failing 0
  set worst 1e30
  set lines {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < $worst} { set worst $slack }
    if {$slack < 0.0} {
      incr failing
      if {[llength $lines] < $shown} {
        lappend lines [format "    %8.3f ns  %s  from %s" $slack [get_full_name [get_property $path endpoint]] \
          [get_full_name [get_property $path startpoint]]]
      }
    }
  }
  if {$count == 0} {
    say "PASS $item: no path reaches a live check of the $what"
  } elseif {$failing} {
    say [format "FAIL %s: %d of %d %s reached miss, worst %.3f ns" $item $failing $count $what $worst]
    foreach line $lines { say $line }
    incr ::failures
  } else {
    say [format "PASS %s: %d %s reached, worst %.3f ns" $item $count $what $worst]
  }
  return $count
}

set groups [list [list "SRAM pins" $sram_pins] [list "storage gate enables" $gate_pins]]

# Hold at E, every enable live
foreach group $groups {
  lassign $group what endpoints
  set reached [judge_edge "hold at the entry edge, $what, $corner" min $endpoints $what]
  if {$reached == 0} {
    give_up reach "no path from a last stage through the clear arcs reaches the $what"
  }
}

# Setup at E+1, with the enable register at its value from E
# Every SRAM must be held idle by the register; a storage gate enable that it does not hold is timed
# live and must meet.
if {[llength $enable_pins]} {
  set_case_analysis 0 $enable_pins
  set held 0
  foreach sram $srams {
    set men [get_pins -of_objects $sram -filter "lib_pin_name == A_MEN"]
    if {[sta::pin_sim_logic_value $men] eq "0"} { incr held }
  }
  say "  A_MEN held at 0 by the enable register: $held of [llength $srams] SRAMs"
  if {$held != [llength $srams]} {
    say "FAIL setup after the entry edge, $corner: [expr {[llength $srams] - $held}] SRAMs not held off"
    incr failures
  }
  set held_gates 0
  foreach pin $gate_pins {
    if {[sta::pin_sim_logic_value $pin] eq "0"} { incr held_gates }
  }
  say "  GATE held at 0 by the enable register: $held_gates of [llength $gate_pins] storage gates"
  foreach group $groups {
    lassign $group what endpoints
    judge_edge "setup at the edge after entry, $what, $corner, enable register at 0" max $endpoints $what
  }
  unset_case_analysis $enable_pins
} else {
  say "  no enable register: every enable stays live at the edge after entry"
  foreach group $groups {
    lassign $group what endpoints
    judge_edge "setup at the edge after entry, $what, $corner, no enable held" max $endpoints $what
  }
}

# Setup at E+2, every enable live
foreach group $groups {
  lassign $group what endpoints
  set_multicycle_path -setup 2 -from $stage_clocks -to $endpoints
  set_multicycle_path -hold 1 -from $stage_clocks -to $endpoints
  judge_edge "setup at the second edge after entry, $what, $corner" max $endpoints $what
}

close $report
if {$failures} {
  puts "FAIL sram_reset_$corner: $failures checks missed (report $report_file)"
  exit 1
}
puts "PASS sram_reset_$corner: every SRAM pin and storage gate enable through a core reset's entry (report $report_file)"
