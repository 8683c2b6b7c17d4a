# SRAM pins through a core reset's entry

# A core reset synchronizer's last stage falls at a clk edge, the entry edge E, and its reset tree
# then clears the core domain's registers through their clear arcs. What the clear does must not
# reach an SRAM pin inside the setup or hold window of any edge, or a write near the reset can land
# at a wrong row. On the flat routed design, with extracted parasitics and the mission mode's
# constraints, this times every path from a last stage through the clear arcs to an SRAM input:
#
#   hold at E       the clear must arrive after E's hold window (no enable is held yet);
#   setup at E+1    the SRAM enable register, which samples the same level as the last stage at E,
#                   is held at 0 by case analysis; every path into an SRAM pin whose check is still
#                   live must meet (the SRAM's Liberty conditions its other checks on A_MEN);
#   setup at E+2    the shortest reset releases the enable register at E+1, so every path must have
#                   settled by E+2 with no enable held.
#
# Without an SRAM enable register, setup at E+1 is judged with every enable live.

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set report_dir [setting SRAM_RESET_REPORT_DIR $build_dir/checks/sram_reset]
file mkdir $report_dir
set report_file $report_dir/${corner}.rpt
set report [open $report_file w]
set expected_stages [setting SRAM_RESET_STAGES 7]
set enable_pattern [setting SRAM_RESET_ENABLE u_rst_sync_core.g_sram_run.run_q*]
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
set enable_cells [get_cells -quiet $enable_pattern]
set enable_pins [get_pins -quiet -of_objects $enable_cells -filter "direction == output && name == Q"]
if {[llength $enable_cells] != [llength $enable_pins]} {
  give_up load "[llength $enable_cells] SRAM enable registers but [llength $enable_pins] Q pins"
}
say "SRAM pins through a core reset: corner $corner, mode $::env(SIGNOFF_MODE)"
say "  last stages: [lsort [lmap cell $stages {get_full_name $cell}]]"
say "  SRAMs: [llength $srams] ($sram_cell), input pins other than A_CLK: [llength $sram_pins]"
say "  SRAM enable registers: [llength $enable_cells] ([join [lmap cell $enable_cells {get_full_name $cell}] {, }])"

set sta_preset_clear_arcs_enabled 1
set period [get_property [get_clocks clk] period]

# Judge the worst path into each SRAM pin
# A check with no path at all is judged too, as 'no path'; a run in which no path reaches any SRAM
# pin with every enable live fails, since it would show that the clear arcs were not timed.
proc judge_edge {item delay {shown 25}} {
  set paths [find_timing_paths -from $::stage_clocks -to $::sram_pins -path_delay $delay \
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
    say "PASS $item: no path reaches a live SRAM check"
  } elseif {$failing} {
    say [format "FAIL %s: %d of %d SRAM pins reached miss, worst %.3f ns" $item $failing $count $worst]
    foreach line $lines { say $line }
    incr ::failures
  } else {
    say [format "PASS %s: %d SRAM pins reached, worst %.3f ns" $item $count $worst]
  }
  return $count
}

# Hold at E, every enable live
set reached [judge_edge "hold at the entry edge, $corner" min]
if {$reached == 0} {
  give_up reach "no path from a last stage through the clear arcs reaches an SRAM pin"
}

# Setup at E+1, with the enable register at its value from E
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
  judge_edge "setup at the edge after entry, $corner, enable register at 0" max
  unset_case_analysis $enable_pins
} else {
  say "  no SRAM enable register: every enable stays live at the edge after entry"
  judge_edge "setup at the edge after entry, $corner, no enable held" max
}

# Setup at E+2, every enable live
set_multicycle_path -setup 2 -from $stage_clocks -to $sram_pins
set_multicycle_path -hold 1 -from $stage_clocks -to $sram_pins
judge_edge "setup at the second edge after entry, $corner" max

close $report
if {$failures} {
  puts "FAIL sram_reset_$corner: $failures checks missed (report $report_file)"
  exit 1
}
puts "PASS sram_reset_$corner: every SRAM pin through a core reset's entry (report $report_file)"
