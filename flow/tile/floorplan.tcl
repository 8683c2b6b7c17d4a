# Tile floorplan

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/pd_tile]
file mkdir $results_dir

# Read the synthesized tile
read_views
read_verilog [env_or SYNTH_NETLIST_FILES $repo_dir/build/$design/synth.v]
link_design $design
read_timing [find_sdc $design]

# Sum the synthesized cell area, with every flop at its scan twin's size
# Synthesis maps to plain flops and the layout flow swaps them for scan flops
# after the floorplan, which adds about 30 % to each flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {^sg13g2_(dfrbp.*)$} [$master getName] -> flop]} {
    set twin [[ord::get_db] findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set twin_area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
      set scan_growth [expr {$scan_growth + $twin_area - $area}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "synthesized cell area %.0f um2 in %d cells, %.0f um2 more after the scan swap" \
  $cell_area [llength [$block getInsts]] $scan_growth]
set cell_area [expr {$cell_area + $scan_growth}]

# Size the core for 66 % utilization after the tree and repair
# Those grew the cell area by 14.7 % on the routed tile of 383,517 um2 after the scan
# swap (439,787 um2 at the finish). The antenna diodes that the route stage puts at the
# input pins come on top. The aim stays 0.1 % under 66 % to absorb the spread of repair
# between runs. The height is set by the die strip (1.22 mm, less the 30 um trunk strip
# and margins), so the width follows from the area.
set final_utilization 0.659
set layout_growth 1.147
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_area [expr {double([$diode getWidth]) * [$diode getHeight] / $dbu / $dbu}]
set input_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] ni {POWER GROUND}} {
    incr input_pins
  }
}
set final_area [expr {$cell_area * $layout_growth + $input_pins * $diode_area}]
set core_rows [env_or TILE_CORE_ROWS 306]
set core_height [expr {$core_rows * $row_height}]
set sized_sites [expr {int(ceil($final_area / $final_utilization / $core_height / $site_width))}]

# Keep the outline of the released tile
# The tile is a drop-in replacement, so its core stays at the 1,210 sites that
# the first release was sized to, and the utilization follows from the cells.
# The low-profile tile sets its rows and sites from its strip's height.
set core_sites [env_or TILE_CORE_SITES 1210]
set core_width [expr {$core_sites * $site_width}]
puts [format "tile core %d sites wide, %d sites at the sizing above" $core_sites $sized_sites]

# Keep margins on the track grid so that pins and rows share it
set margin_x [expr {4 * $site_width}]
set margin_y $row_height
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "tile die %.2f x %.2f um (%.0f um2), core %.2f x %.2f um, %.1f %% of the core in cells, %.1f %% expected after repair with %d diodes" \
  $die_width $die_height [expr {$die_width * $die_height}] $core_width $core_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}] [expr {100.0 * $final_area / ($core_width * $core_height)}] $input_pins]

# Lay tracks on the cells' grid
# The kit's own tracks miss the cell pins, so every routing layer gets the 0.48 um
# site pitch in x and the 0.42 um pin grid in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Guide each PE row to its half of the tile
# Left alone, the placer splits the two PEs east and west, which puts each PE's
# link registers far from one edge. Registers are sorted into rows by name, and
# every other cell joins the row that most of its neighbours belong to. The
# halves overlap by a tenth of the height, so that the link registers of both
# rows can meet at mid-height. Placement drops the guides after global placement.
set row_patterns {
  north_row {^(u_pe_0|u_store_ls|ctx_ls|u_lsu)[.$\[]}
  south_row {^g_row_1[.$\[]}
}
array set row_of {}
foreach inst [$block getInsts] {
  foreach {row pattern} $row_patterns {
    if {[regexp $pattern [$inst getName]]} {
      set row_of($inst) $row
    }
  }
}
puts "row guides: [array size row_of] registers sorted by name"

# Spread row membership over nets of up to 16 pins
set max_pins 16
for {set pass 0} {$pass < 30} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[info exists row_of($inst)]} { continue }
    array unset votes
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $max_pins} { continue }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[info exists row_of($neighbour)]} {
          incr votes($row_of($neighbour))
        }
      }
    }
    set best {}
    set best_votes 0
    foreach row [lsort [array names votes]] {
      if {$votes($row) > $best_votes} {
        set best $row
        set best_votes $votes($row)
      }
    }
    if {$best ne ""} {
      lappend joined $inst $best
    }
  }
  if {[llength $joined] == 0} { break }
  foreach {inst row} $joined {
    set row_of($inst) $row
  }
}

# Put unreached cells in the south row, which holds no load-store unit
set unreached 0
foreach inst [$block getInsts] {
  if {![info exists row_of($inst)]} {
    set row_of($inst) south_row
    incr unreached
  }
}
puts "row guides: $unreached cells reached by no net, put in the south row"

# Make the two regions
# The placer needs some core outside every region, so a strip of ten sites
# along each edge stays unguided.
set core [$block getCoreArea]
set edge_strip [expr {10 * int(round($site_width * $dbu))}]
set core_span [expr {[$core yMax] - [$core yMin]}]
foreach {row low high} {north_row 0.45 1.0 south_row 0.0 0.55} {
  set region [odb::dbRegion_create $block $row]
  odb::dbBox_create $region [expr {[$core xMin] + $edge_strip}] [expr {[$core yMin] + int($low * $core_span)}] \
    [expr {[$core xMax] - $edge_strip}] [expr {[$core yMin] + int($high * $core_span)}]
  set row_region($row) $region
}
array set members {north_row 0 south_row 0}
foreach inst [array names row_of] {
  $row_region($row_of($inst)) addInst $inst
  incr members($row_of($inst))
}
puts "row guides: $members(north_row) cells north, $members(south_row) cells south"

# Keep Metal5 for the supply straps
set_routing_layers -signal Metal2-Metal4 -clock Metal2-Metal4

write_db $results_dir/1_floorplan.odb
stage_done floorplan $start
