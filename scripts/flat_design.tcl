# Flat top with extracted tiles

set repo_dir [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop the run with a failure line
proc give_up {item message} {
  puts "FAIL $item: $message"
  exit 2
}

# Time the mission mode unless another is named
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set corner [setting FLAT_CORNER slow]
if {$corner ni {slow fast}} {
  give_up load "unknown corner $corner (slow or fast)"
}
set build_dir [setting FLAT_BUILD_DIR $repo_dir/build]
set top kieserite
set tile kieserite_tile
set tile_count 6
set top_dir [setting FLAT_TOP_DIR $build_dir/$top]
set tile_dir [setting FLAT_TILE_DIR $build_dir/$tile]
set top_netlist [setting FLAT_TOP_NETLIST $top_dir/final.v]
set tile_netlist [setting FLAT_TILE_NETLIST $tile_dir/final.v]
set sdc_file [setting FLAT_SDC $repo_dir/constraints/$top.sdc]

# Pick the kit's views of the corner
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [setting SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set sram_cell RM_IHPSG13_1P_256x32_c2_bm_bist
array set stdcell_lib {
  slow sg13g2_stdcell_slow_1p08V_125C.lib
  fast sg13g2_stdcell_fast_1p32V_m40C.lib
}
array set sram_lib {
  slow _slow_1p08V_125C.lib
  fast _fast_1p32V_m55C.lib
}
set libs [list $platform_dir/lib/$stdcell_lib($corner) $sram_dir/lib/$sram_cell$sram_lib($corner)]

# Pick each level's extraction for the corner
# Setup and hold at the slow corner are timed with maximum RC, and at the fast corner with minimum RC.
array set corner_rc {
  slow max
  fast min
}
set top_spef $top_dir/final_$corner.spef
set tile_spef $tile_dir/final_$corner.spef

foreach input [list {*}$libs $top_netlist $tile_netlist $sdc_file $top_spef $tile_spef] {
  if {![file readable $input]} {
    give_up load "missing $input"
  }
}
puts "flat design: corner $corner, mode $::env(SIGNOFF_MODE)"
puts "  top netlist $top_netlist"
puts "  tile netlist $tile_netlist"
puts "  top SPEF $top_spef ($corner_rc($corner) RC)"
puts "  tile SPEF $tile_spef ($corner_rc($corner) RC, each of u_tile_0 to u_tile_[expr {$tile_count - 1}])"
puts "  SDC $sdc_file"

# Read cells and netlists
set load_start [clock seconds]
foreach lib $libs {
  read_liberty $lib
}
read_verilog $top_netlist
read_verilog $tile_netlist
if {![link_design $top]} {
  give_up load "link of $top failed"
}
for {set index 0} {$index < $tile_count} {incr index} {
  set cell [get_cells -quiet u_tile_$index]
  if {[llength $cell] != 1 || [get_property $cell ref_name] ne $tile} {
    give_up load "no instance u_tile_$index of $tile"
  }
}
puts "linked $top: [llength [get_cells -hierarchical *]] instances in [expr {[clock seconds] - $load_start}] s"

# Read parasitics of the top and of every tile
proc read_parasitics {} {
  if {![read_spef $::top_spef]} {
    give_up load "$::top_spef not read"
  }
  for {set index 0} {$index < $::tile_count} {incr index} {
    if {![read_spef -path u_tile_$index $::tile_spef]} {
      give_up load "$::tile_spef not read for u_tile_$index"
    }
  }
}

# Read constraints with the built tree
# The SDC is read between two reads of the parasitics, because its mean clock arrival needs the
# wires and its output loads count only once the SPEF is read again.
set ::clock_tree_built 1
read_parasitics
if {[catch {read_sdc $sdc_file} message]} {
  give_up load "SDC: $message"
}
set_propagated_clock [all_clocks]
read_parasitics

# Check the annotation
# A driver left without parasitics would be timed as an ideal wire, which fails.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  give_up load "parasitic annotation report not parsed: $annotation"
}
puts "parasitics: $unannotated unannotated and $partial partially annotated drivers"

# Pass over outputs on no net, such as those of spare cells, which drive no wire, and drivers of a
# net with no load, such as a spare group's tie cell whose loads an ECO took over
set open_outputs 0
set loadless 0
set lacking {}
if {$unannotated + $partial > 0} {
  with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
  foreach line [split $listing "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} { continue }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      give_up load "unannotated driver $name not found"
    }
    if {[$pin net] eq "NULL"} {
      incr open_outputs
      continue
    }
    set net [get_nets -quiet [get_full_name [$pin net]]]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $net] && ![llength $loads] && ![llength $ports]} {
      incr loadless
    } else {
      lappend lacking $name
    }
  }
  if {$open_outputs + $loadless + [llength $lacking] != $unannotated + $partial} {
    give_up load "[expr {$unannotated + $partial}] unannotated drivers reported, [expr {$open_outputs + $loadless + [llength $lacking]}] listed"
  }
}
puts "parasitics: $open_outputs outputs on no net and $loadless drivers of nets with no load passed over"
if {[llength $lacking] > 0} {
  puts [join [lrange $lacking 0 20] "\n"]
  give_up load "[llength $lacking] drivers lack parasitics"
}
puts "flat design loaded in [expr {[clock seconds] - $load_start}] s"
