# Reach of the core reset's assertion

# The core domain must enter reset on a clk edge: the raw fall of rst_n may clear only the first
# stage of each core reset synchronizer, and that stage may feed only the next stage's data pin.
# Timing through the clear and preset arcs of every flop, in mission mode, finds every pin that
# the fall reaches before a clock edge. A register cleared by it that drives logic, an SRAM pin, a
# tile pin or a port fails the check.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL load: $name is not set"
    exit 2
  }
  return $::env($name)
}

set netlist [setting RESET_NETLIST]
set top [setting RESET_TOP]
set reset_port [setting RESET_PORT]
foreach lib [split [setting RESET_LIBS]] {
  if {![file exists $lib]} {
    puts "FAIL load: no Liberty file $lib"
    exit 2
  }
  read_liberty $lib
}
if {![file exists $netlist]} {
  puts "FAIL load: no netlist $netlist"
  exit 2
}
puts "reset assertion: $reset_port in $netlist"
read_verilog $netlist
link_design $top

# Hold mission mode
foreach port {test_mode scan_en} {
  if {[llength [get_ports -quiet $port]] == 1} {
    set_case_analysis 0 [get_ports $port]
  }
}
set sta_preset_clear_arcs_enabled 1

# Collect every pin that the fall reaches
set paths [find_timing_paths -from [get_ports $reset_port] -unconstrained \
  -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "FAIL reach: no path from $reset_port"
  exit 2
}

# Classify the pins
# A delay gate (sg13g2_dlygate*), which hold repair puts on a path, is logic, not a latch.
proc cell_kind {ref} {
  if {[string match sg13g2_df* $ref] || [string match sg13g2_sdf* $ref]} {
    return flop
  }
  if {[string match sg13g2_dlygate* $ref]} {
    return logic
  }
  if {[string match sg13g2_dl* $ref] || [string match sg13g2_slgcp* $ref] || [string match sg13g2_lgcp* $ref]} {
    return latch
  }
  if {[string match RM_IHPSG13* $ref]} {
    return sram
  }
  if {[string match sg13g2_* $ref]} {
    return logic
  }
  return block
}

# List the registers and pins on each path
# A first stage is a register whose clear the fall reaches through buffers and gates alone.
proc path_registers {path} {
  set registers {}
  foreach pin [lrange [$path pins] 1 end] {
    if {[string first / [get_full_name $pin]] < 0} { continue }
    set inst [get_cells -of_objects $pin]
    if {[cell_kind [get_property $inst ref_name]] in {flop latch} && [get_property $pin direction] eq "output"} {
      lappend registers [get_full_name $inst]
    }
  }
  return $registers
}

set ends {}
set first_stages {}
foreach path_end $paths {
  set path [$path_end path]
  set pin [$path_end pin]
  set name [get_full_name $pin]
  set registers [path_registers $path]
  if {[string first / $name] < 0} {
    lappend ends [list port $name {} $registers]
    continue
  }
  set inst [get_cells -of_objects $pin]
  set kind [cell_kind [get_property $inst ref_name]]
  set pin_name [get_property $pin lib_pin_name]
  lappend ends [list $kind $name $pin_name $registers]
  if {$kind eq "flop" && $pin_name in {RESET_B SET_B} && [llength $registers] == 0} {
    lappend first_stages [get_full_name $inst]
  }
}

# Judge each pin
# A first stage may drive the data or scan data pin of the next stage, which scan_en holds off.
set allowed 0
set blocked 0
set failures {}
foreach end $ends {
  lassign $end kind name pin_name registers
  if {$kind eq "flop" && $pin_name in {RESET_B SET_B} && [llength $registers] == 0} {
    incr allowed
    continue
  }
  if {$kind eq "flop" && $pin_name in {D SCD} && [llength $registers] == 1 && [lindex $registers 0] in $first_stages} {
    incr allowed
    continue
  }
  if {$kind eq "logic" && [get_property [get_pins $name] direction] eq "input"} {
    incr blocked
    continue
  }
  lappend failures [list $kind $name $registers]
}

puts "first stages cleared by $reset_port: [llength $first_stages]"
foreach stage [lsort $first_stages] {
  puts "  $stage"
}
puts "pins reached: [llength $ends], synchronizer pins $allowed, logic inputs held by case analysis $blocked"
if {[llength $first_stages] == 0} {
  puts "FAIL reach: $reset_port clears no synchronizer stage"
  exit 1
}
if {[llength $failures] > 0} {
  set kinds [dict create]
  foreach failure $failures {
    dict incr kinds [lindex $failure 0]
  }
  dict for {kind count} $kinds {
    puts "  $count $kind pins reached"
  }
  set ordered {}
  foreach kind {sram block port latch flop logic} {
    foreach failure $failures {
      if {[lindex $failure 0] eq $kind} {
        lappend ordered $failure
      }
    }
  }
  foreach failure [lrange $ordered 0 29] {
    lassign $failure kind name registers
    puts "  $kind $name, after [expr {[llength $registers] ? [lindex $registers 0] : $reset_port}]"
  }
  puts "FAIL reach: $reset_port reaches [llength $failures] pins between clock edges"
  exit 1
}
puts "PASS reach: $reset_port clears only synchronizer first stages"
