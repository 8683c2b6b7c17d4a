# Top clock trees

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. timing.tcl]
set start [clock seconds]
set design kieserite
set tile_design kieserite_tile
set results_dir [env_or RESULTS_DIR $repo_dir/build/$design]
set tile_dir [env_or TILE_RESULTS_DIR $repo_dir/build/$tile_design]
set reports_dir [env_or REPORTS_DIR $results_dir/reports]
file mkdir $reports_dir

read_corners [list $tile_dir/$tile_design.lef $sram_dir/lef/$sram_cell.lef] \
  [list $tile_dir/${tile_design}_slow.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib] \
  [list $tile_dir/${tile_design}_fast.lib $sram_dir/lib/${sram_cell}_fast_1p32V_m55C.lib]
read_db $results_dir/4_place.odb
read_timing [find_sdc $design]
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Clock the scan lockup latches ahead of their chains' clock gates in the derivatives
# A chain that ends on a register behind an RTL clock gate had its lockup latch on the gated
# net, and the latch stands at the chain's end, far from the gate's eight registers. The tree
# builder then put two buffer levels behind that gate, and its registers came 0.05 ns after
# every other register of the 16 KB top. Test mode opens every RTL gate, so in shift the net
# ahead of the gate carries the same edges, a little earlier, which only adds to the latch's
# hold margin.
set outline [env_or OUTLINE ""]
set derivative [expr {$outline in {16k h900}}]
if {$derivative} {
  set block [ord::get_db_block]
  set moved_latches 0
  foreach inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]]} { continue }
    set clock_pin [$inst findITerm GATE_N]
    if {$clock_pin eq "NULL" || [set net [$clock_pin getNet]] eq "NULL"} { continue }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
        $clock_pin disconnect
        $clock_pin connect [[[$iterm getInst] findITerm CLK] getNet]
        incr moved_latches
        break
      }
    }
  }
  puts "scan lockup latches: $moved_latches moved ahead of their clock gates"
}

# Build both trees
# The core tree runs from the clock pin at the west end of the tile row along the
# strip below the tiles, and balances each tile's clock pin by the latency that its
# timing view gives against the top's registers and the SRAMs. The fabric tree stays
# in the south-west with its registers.
clock_tree_synthesis -sink_clustering_size 8 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  {*}[env_or CTS_ARGS ""]
set_propagated_clock [all_clocks]
stage_done clock_tree_synthesis $start

# Balance each tile's clock pin against the top's registers
# The tree builder balances a tile by the late latency of its timing model, which
# came out about 0.1 ns above the tile's real one, so the tiles' registers were
# clocked early against the top's. The tile's own stage gives its registers' mean
# arrival, and each tile pin that is early by more than half a buffer's delay
# gets buffers beside it, held out of repair.
set tile_arrival [string trim [read [set channel [open $tile_dir/clock_arrival.txt]]]]
close $channel
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc balance_tiles {} {
  global block dbu tile_arrival row_height derivative
  set top_arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    lappend top_arrivals [get_property $pin arrival_max_rise]
  }
  set top_arrival [expr {[tcl::mathop::+ {*}$top_arrivals] / [llength $top_arrivals]}]

  set step 0.08
  foreach tile [get_cells -filter "ref_name == kieserite_tile" *] {
    set tile_name [get_full_name $tile]
    set delay_buffers {}
    for {set added 0} {$added < 4} {incr added} {
      set pin [get_pins $tile_name/clk]
      set early [expr {$top_arrival - [get_property $pin arrival_max_rise] - $tile_arrival}]
      if {$early < ($derivative ? 0.02 : $step / 2)} { break }
      set pin_term [[$block findInst $tile_name] findITerm clk]
      set pin_box [$pin_term getBBox]
      set location [list [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}] \
        [expr {double([$pin_box yMin]) / $dbu - 2 * $row_height}]]
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pin -location $location \
        -buffer_name ${tile_name}_clock_delay -net_name ${tile_name}_clock_delay]
      set buffer [$block findInst [$buffer getName]]
      estimate_parasitics -placement

      # Size a derivative's buffer to the delay that leaves the tile nearest the top's mean
      # Buffers of one size moved a tile by about 0.1 ns, so neighbouring tiles could end 0.1 ns
      # apart. The buffer is taken out again where no size leaves the tile nearer than before.
      # Smaller buffers came out up to 0.07 ns slower once routed than the placement estimate
      # had them.
      if {$derivative} {
        set best_master ""
        set best_offset $early
        foreach master_name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
          $buffer swapMaster [[ord::get_db] findMaster $master_name]
          estimate_parasitics -placement
          set offset [expr {abs($top_arrival - [get_property $pin arrival_max_rise] - $tile_arrival)}]
          if {$offset < $best_offset} {
            set best_offset $offset
            set best_master $master_name
          }
        }
        if {$best_master eq ""} {
          set delayed_net [[$buffer findITerm X] getNet]
          $pin_term connect [[$buffer findITerm A] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $delayed_net
          estimate_parasitics -placement
          break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best_master]
        estimate_parasitics -placement
        lappend delay_buffers $buffer
      }
      $buffer setDoNotTouch 1
    }

    # Size the tile's buffers again in turn, since each later one loads the one before
    foreach buffer $delay_buffers {
      $buffer setDoNotTouch 0
      set best_master [[$buffer getMaster] getName]
      set best_offset [expr {abs($top_arrival - [get_property [get_pins $tile_name/clk] arrival_max_rise] - $tile_arrival)}]
      foreach master_name {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        estimate_parasitics -placement
        set offset [expr {abs($top_arrival - [get_property [get_pins $tile_name/clk] arrival_max_rise] - $tile_arrival)}]
        if {$offset < $best_offset} {
          set best_offset $offset
          set best_master $master_name
        }
      }
      $buffer swapMaster [[ord::get_db] findMaster $best_master]
      $buffer setDoNotTouch 1
      estimate_parasitics -placement
    }
    puts [format "%s: clock pin %d buffers later, registers %.3f ns before the top's" \
      $tile_name $added [expr {$top_arrival - [get_property [get_pins $tile_name/clk] arrival_max_rise] - $tile_arrival}]]
  }
}

# A derivative balances its tiles once the top's early leaves are delayed, since that moves
# the top's mean.
if {!$derivative} {
  balance_tiles
}

# Clock each bank's read registers from its SRAM's own leaf buffer
# The SRAM's clock-to-output takes most of the cycle into its read register. On the built tree
# the SRAM and its registers share only the trunk, so the derates on the rest of both branches
# cost about 0.19 ns. The registers are taken off their leaves and put behind buffers on the
# SRAM's leaf net, eight to a buffer, so only that last buffer is unshared and the registers
# are clocked one buffer after the SRAM. Stage t+3 behind them has time to spare.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return none
}

set moved 0
set bank_buffers 0
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set bank_groups {
  u_memory.g_bank*u_sram.u_macro u_memory.read_q
  u_context_banks.g_bank*u_sram.u_macro u_context_banks.bank_q
}

# Add the page-1 banks of the two-page top, which the first pattern also matches
if {[env_or OUTLINE ""] eq "16k"} {
  lappend bank_groups u_memory.g_bank*.g_page1.u_sram.u_macro u_memory.read_page1_q
}
foreach {sram_pattern register_pattern} $bank_groups {
  foreach sram [get_cells $sram_pattern] {
    set sram_name [get_full_name $sram]
    if {$register_pattern eq "u_memory.read_q" && [string match *.g_page1.* $sram_name]} { continue }
    if {![regexp {g_bank\[(\d+)\]} $sram_name -> bank]} {
      error "cts.tcl: no bank index in $sram_name"
    }
    set leaf [[[$block findInst $sram_name] findITerm A_CLK] getNet]
    if {$leaf eq "NULL"} {
      error "cts.tcl: $sram_name has no clock net"
    }

    # Give each SRAM that shares its leaf a leaf buffer of its own
    # The tree builder put both SRAMs of some facing pairs on one leaf, and their eight group
    # buffers then gave that leaf ten loads against the fanout limit of 8. A copy of the leaf
    # buffer on the same parent net keeps both SRAMs and their registers at the same depth.
    # Release 1.4's and the low-profile tops met the limit without it until the mended RTL
    # moved their trees.
    set shared 0
    foreach iterm [$leaf getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq $sram_cell && [$iterm getInst] ne [$block findInst $sram_name]} {
        set shared 1
      }
      if {[$iterm isOutputSignal]} {
        set leaf_driver [$iterm getInst]
      }
    }
    if {$shared} {
      set clock_pin [[$block findInst $sram_name] findITerm A_CLK]
      set name [string map {. _} $register_pattern]_${bank}_clock_leaf
      set copy [odb::dbInst_create $block $buffer_master $name]
      set leaf [odb::dbNet_create $block ${name}_net]
      $leaf setSigType CLOCK
      set parent [[$leaf_driver findITerm A] getNet]
      if {[llength [$parent getITerms]] > 8} {
        # Hang the copy on the shared leaf instead, one buffer deeper, when its parent is full.
        set parent [$clock_pin getNet]
      }
      [$copy findITerm A] connect $parent
      [$copy findITerm X] connect $leaf
      $clock_pin disconnect
      $clock_pin connect $leaf
      set pin_box [$clock_pin getBBox]
      set step [expr {int(round(12.0 * $dbu))}]
      if {[[$block findInst $sram_name] getOrient] eq "R0"} {
        set copy_y [expr {[$pin_box yMin] - $step - int(round($row_height * $dbu))}]
      } else {
        set copy_y [expr {[$pin_box yMax] + $step}]
      }
      $copy setLocation [$pin_box xMin] $copy_y
      $copy setPlacementStatus PLACED
      $copy setDoNotTouch 1
      puts "$sram_name: own leaf buffer beside [$leaf_driver getName], parent net [llength [$parent getITerms]] pins"
    }

    # Give the leaf a driver for the added buffers
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        [$iterm getInst] swapMaster $buffer_master
      }
    }

    # Collect the bank's read registers, west to east
    set registers {}
    foreach inst [$block getInsts] {
      set plain [string map [list \\ {}] [$inst getName]]
      if {[string first "$register_pattern\[$bank\]" $plain] == 0 && [$inst findITerm CLK] ne "NULL"} {
        lappend registers [list [lindex [$inst getLocation] 0] $inst]
      }
    }
    if {![llength $registers]} {
      error "cts.tcl: no read registers of $sram_name"
    }
    set registers [lmap entry [lsort -integer -index 0 $registers] {lindex $entry 1}]

    # Put each group of eight behind a buffer at its centre
    set prefix [string map {. _} $register_pattern]_${bank}_clock
    for {set first 0} {$first < [llength $registers]} {incr first 8} {
      set group [lrange $registers $first [expr {$first + 7}]]
      set name ${prefix}_[expr {$first / 8}]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      set buffer [odb::dbInst_create $block $buffer_master $name]
      [$buffer findITerm A] connect $leaf
      [$buffer findITerm X] connect $net
      set x 0
      set y 0
      foreach inst $group {
        set clock_pin [$inst findITerm CLK]
        set driver [clock_driver [$clock_pin getNet]]
        if {![string match sg13g2_buf_* $driver]} {
          error "cts.tcl: [$inst getName] is clocked through $driver, not a tree buffer"
        }
        $clock_pin disconnect
        $clock_pin connect $net
        incr x [lindex [$inst getLocation] 0]
        incr y [lindex [$inst getLocation] 1]
        incr moved
      }
      $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      $buffer setDoNotTouch 1
      incr bank_buffers
    }
  }
}

# Remove the clock buffers that drive nothing now
set removed 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set output [$inst findITerm X]
  if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} { continue }
  if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
global_connect
puts "bank read registers: $moved moved behind $bank_buffers buffers on their SRAMs' leaves, $removed empty clock buffers removed"
estimate_parasitics -placement

# List the clock arrivals of the top's own registers
proc top_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Delay the derivatives' early register leaves by a buffer
# The loader, configuration and FIFO registers stand at the strip's south end beside the
# clock pin, and their leaves came 0.26 ns before the read registers behind the SRAMs' leaves
# (0.37 ns in the flat top against the 0.3 ns budget). Each leaf that clocks registers alone
# and whose mean arrival lies more than 0.03 ns before the median register gets a copy of
# its own buffer in front of it, which leaves the load on the tree above unchanged. Leaves
# that feed the tiles' delay buffers are left alone, since their registers lie in the tiles.
# A buffer adds about 0.09 ns, so a leaf delayed from 0.03 ns before the median still ends
# well before the read registers behind the SRAMs' leaves. With 0.05 ns the leaves 0.03 to
# 0.05 ns early were left, and the extracted flat top showed them 0.12 ns before its mean,
# since the placement estimate understates the delays near the clock pin.
if {$derivative} {
  set arrivals [lsort -real [top_arrivals]]
  set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  set early_leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_clk$} [$inst getName]]} { continue }
    set sinks {}
    set others 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        incr others
      }
      lappend sinks $iterm
    }
    if {$others || ![llength $sinks]} { continue }
    set total 0.0
    foreach iterm $sinks {
      set total [expr {$total + [get_property [get_pins [$iterm getName]] arrival_max_rise]}]
    }
    if {$total / [llength $sinks] < $median - 0.03} {
      lappend early_leaves $inst
    }
  }
  foreach inst $early_leaves {
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [get_pins [$inst getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$inst getName]_delay -net_name [$inst getName]_delay]
    $buffer setDoNotTouch 1
  }
  estimate_parasitics -placement
  set arrivals [top_arrivals]
  puts [format "early leaves: %d delayed by a buffer, the top's registers spread %.3f ns before and %.3f ns after" \
    [llength $early_leaves] $spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
}

if {$derivative} {
  balance_tiles
}

# Read the constraints again against the trees
read_built_timing [find_sdc $design]
estimate_parasitics -placement
report_stage cts_before_repair

# Repair setup, then hold at both corners
# The SRAMs' hold times at the fast corner need the larger margin.
repair_timing -setup -setup_margin [env_or SETUP_SLACK_MARGIN 0.05]
repair_timing -hold -hold_margin [env_or HOLD_SLACK_MARGIN 0.1]
stage_done repair_timing $start

# Place spare groups along the strip below the tiles
# The repeaters of the strip stood up to 3.7 mm from the west region's groups. Groups placed
# here, once the trunk is built and repaired, take only free row segments, so no tree buffer
# moves for them.
source $flow_dir/spare_cells.tcl
set core [$block getCoreArea]
set tile_box [[$block findInst u_tile_0] getBBox]
set strip_box [lmap value [list [$tile_box xMin] [$core yMin] [$core xMax] [$tile_box yMin]] {expr {double($value) / $dbu}}]
place_spare_groups spare_strip [list $strip_box] [list [env_or TOP_STRIP_SPARE_GROUPS 8] 1] 1 0
global_connect

# Legalise
detailed_placement
check_placement

# Report against the mean arrival of the repaired trees
read_built_timing [find_sdc $design]
estimate_parasitics -placement
report_stage cts
report_cts -out_file $reports_dir/cts.rpt

write_db $results_dir/5_cts.odb
write_def $results_dir/5_cts.def
stage_done cts $start
