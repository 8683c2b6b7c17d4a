# Top placement

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set design kieserite
set tile_design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/pd_top]
set tile_dir [env_or TILE_RESULTS_DIR $repo_dir/build/pd_tile]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
file mkdir $reports_dir

read_views [list $tile_dir/$tile_design.lef $sram_dir/lef/$sram_cell.lef] \
  [list $tile_dir/${tile_design}_slow.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
read_db $results_dir/3_pdn.odb
read_timing [find_sdc $design]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Swap every flop for its scan twin
source $flow_dir/scan/swap.tcl
source $flow_dir/scan/stitch.tcl
scan_swap scan_en
scan_open_clock_gates scan_en

# Place the spare groups over the west region, held in place from here on
# The region runs from the core's west edge to tile 0. The strip below the tile
# row gets none: groups there took rows from the clock trunk's buffers, and the
# skew across the top's registers grew from 0.10 to 0.17 ns.
source $flow_dir/spare_cells.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set tile_box [[$block findInst u_tile_0] getBBox]
set west_box [lmap value [list [$core xMin] [$core yMin] [$tile_box xMin] [$core yMax]] {expr {double($value) / $dbu}}]
place_spare_groups spare_ [list $west_box] 200
global_connect

# Place globally, weighting nets by timing
# The west region's rows are over 60 % full, and at a lower target density the
# placer spills cells into the rows east of tile 5, millimetres from their nets.
set density [env_or PLACE_DENSITY 0.72]
global_placement -timing_driven -density $density
stage_done global_placement $start

# Stitch the top's own chains by location
# Chains 0 to 3 run through the tiles and are stitched there.
scan_stitch {clk {4 5} fabric_clk {6}} $results_dir
global_connect

# Buffer every signal port, then refine the placement
buffer_ports -inputs -outputs
global_placement -incremental -timing_driven -density $density
stage_done incremental_placement $start

# Move each bank's read registers beside their SRAM's data pins
# In the low-profile top the far and middle columns stand 0.5 to 1 mm west of the
# crossbar, and the placer drew their banks' read registers toward it, up to 400 um
# from the SRAM: a context bank's read missed by 0.05 ns, and the buffers that clock
# those registers from the SRAM's leaf came 0.2 ns late. Each register moves, with
# the gates that feed it alone, into the SRAM's pin channel level with the data pin
# that it reads; legalisation spreads them over the channel's rows.
if {[env_or TOP_READ_REGISTERS_BY_SRAM 0]} {
  set row_step [expr {int(round($row_height * $dbu))}]
  set halo_step [expr {int(round(10.0 * $dbu))}]
  set moved_registers 0
  set moved_gates 0
  foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_cell} { continue }
    set sram_name [$sram getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} $sram_name -> bank]} {
      error "place.tcl: no bank index in $sram_name"
    }
    set plain_sram [string map [list \\ {}] $sram_name]
    if {[string match u_memory.*.g_page1.* $plain_sram]} {
      set register_pattern u_memory.read_page1_q
    } elseif {[string match u_memory.* $plain_sram]} {
      set register_pattern u_memory.read_q
    } else {
      set register_pattern u_context_banks.bank_q
    }
    set box [$sram getBBox]
    if {[$sram getOrient] eq "R0"} {
      set channel_y [expr {[$box yMin] - $halo_step - 2 * $row_step}]
    } else {
      set channel_y [expr {[$box yMax] + $halo_step + $row_step}]
    }
    foreach inst [$block getInsts] {
      set plain [string map [list \\ {}] [$inst getName]]
      if {[string first "$register_pattern\[$bank\]" $plain] != 0 || [$inst findITerm D] eq "NULL"} { continue }

      # Collect the gates that feed the register alone, back to the SRAM's pin
      set cone {}
      set pin_x {}
      set frontier [list [$inst findITerm D]]
      while {[llength $frontier]} {
        set iterm [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} { continue }
          set gate [$driver getInst]
          if {$gate eq $sram} {
            set pin_x [[$driver getBBox] xMin]
          } elseif {![[$gate getMaster] isBlock] && [llength [$net getITerms]] == 2 && [llength $cone] < 8 &&
                    [$gate getPlacementStatus] eq "PLACED" && [lsearch -exact $cone $gate] < 0 &&
                    [[$gate getMaster] getType] eq "CORE" && [$gate findITerm CLK] eq "NULL"} {
            lappend cone $gate
            foreach input [$gate getITerms] {
              if {[$input isInputSignal]} {
                lappend frontier $input
              }
            }
          }
        }
      }
      if {$pin_x eq ""} {
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      foreach cell [concat [list $inst] $cone] {
        $cell setLocation $pin_x $channel_y
      }
      incr moved_registers
      incr moved_gates [llength $cone]
    }
  }
  puts "read registers: $moved_registers moved beside their SRAMs' data pins with $moved_gates gates"
}

# Build a reset tree behind each domain's synchronizer
# The tree hangs behind the synchronizer's last stage: the third in the core domain, the second in
# the fabric domain.
source $flow_dir/reset_tree.tcl
foreach sync {core fabric} {
  set stage ""
  set stage_number 0
  foreach inst [$block getInsts] {
    if {[regexp "^u_rst_sync_$sync\\.stage(\\d)" [$inst getName] -> number] && $number > $stage_number} {
      set stage [$inst getName]
      set stage_number $number
    }
  }
  build_reset_tree [reset_net_behind $stage] sg13g2_buf_2 reset_tree_${sync}_ sg13g2_buf_8
}

# Repair slew, load and fanout on the placed wires
estimate_parasitics -placement
repair_design

# Legalise
detailed_placement
stage_done detailed_placement $start

# Repair setup at the slow corner with ideal clocks
# The margin is kept for the skew of the tree and for the routed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin [env_or SETUP_SLACK_MARGIN 0.1]
detailed_placement
check_placement
stage_done repair_timing $start

# Report area and slow-corner timing
estimate_parasitics -placement
report_design_area
report_design_area > $reports_dir/place_area.rpt

# Report the top's own cells against the rows west of tile 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile_x {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_design} {
    lappend tile_x [[$inst getBBox] xMin]
  }
}
set west_edge [lindex [lsort -integer $tile_x] 0]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $west_edge} {
    set row_area [expr {$row_area + double(min([$box xMax], $west_edge) - [$box xMin]) * [$box dy]}]
  }
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [[$inst getBBox] xMin] >= $west_edge} { continue }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set west_report [format "west region: %.0f um2 of cells in %.0f um2 of rows, %.1f %% utilization" \
  [expr {$cell_area / $dbu / $dbu}] [expr {$row_area / $dbu / $dbu}] [expr {100.0 * $cell_area / $row_area}]]
puts $west_report
set channel [open $reports_dir/place_area.rpt a]
puts $channel $west_report
close $channel
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $reports_dir/place_timing.rpt
report_tns -max -digits 3 >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format short >> $reports_dir/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
  >> $reports_dir/place_timing.rpt

write_db $results_dir/4_place.odb
write_def $results_dir/4_place.def
write_verilog $results_dir/4_place.v
stage_done place $start
