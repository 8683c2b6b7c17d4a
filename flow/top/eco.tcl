# Top ECO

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
read_db $results_dir/6_route.odb
read_built_timing [find_sdc $design]

# Route signals on Metal2 to Metal5, as the route stage did
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# Even out a derivative's clock on the extracted wires
# The placement estimate that the tree stage balances on missed the routed arrivals by up to
# 0.1 ns at single leaves and at the tiles' clock pins, so the spread over all registers came to
# 0.32 ns against the plan's 0.3 ns in two of three trials. Here, on the extracted wires, each leaf
# that clocks only flip-flops and ends more than 0.24 ns before the top's latest register gets a
# copy of its buffer in front of it, and each tile's clock pin is then brought to the middle of
# the top's registers by adding, resizing or taking out its delay buffers. A leaf that feeds a
# clock gate stays, since the gate's registers come a level later: taken along, the output FIFO's
# words ended 0.13 ns after every other register. The repair that follows mends any path that
# the moved clocks break.
proc top_register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

proc tile_offset {tile_name target tile_arrival} {
  return [expr {$target - [get_property [get_pins $tile_name/clk] arrival_max_rise] - $tile_arrival}]
}

# Latest clock arrival behind a leaf net: at its sinks, and at the sinks of the buffers on it
proc latest_behind {net} {
  set latest -1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach sink [[[$inst findITerm X] getNet] getITerms] {
        if {[$sink isOutputSignal]} { continue }
        set latest [expr {max($latest, [get_property [get_pins [$sink getName]] arrival_max_rise])}]
      }
    } else {
      set latest [expr {max($latest, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
    }
  }
  return $latest
}

# Earliest clock arrival behind a net: at its sinks, and at the sinks of the buffers on it
proc earliest_behind {net} {
  set earliest 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { continue }
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      foreach sink [[[$inst findITerm X] getNet] getITerms] {
        if {[$sink isOutputSignal]} { continue }
        set earliest [expr {min($earliest, [get_property [get_pins [$sink getName]] arrival_max_rise])}]
      }
    } else {
      set earliest [expr {min($earliest, [get_property [get_pins [$iterm getName]] arrival_max_rise])}]
    }
  }
  return $earliest
}

# The registers behind a clock gate come a buffer later than the gate, so the tree stage cannot see
# them: the output FIFO's words and the parameter registers can end the top's spread at its early
# side. A gate whose registers end more than 0.24 ns before the top's latest register, and whose
# output drives a single buffer, gets a copy of that buffer in front of it; the copy is taken back
# if the registers would then end after the latest register. The gate itself keeps its clock, so
# its enable keeps its time.
proc delay_gated_registers {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latest [tcl::mathfunc::max {*}[top_register_arrivals]]
  set delayed 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { continue }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL" || [earliest_behind $gated] >= $latest - 0.24} { continue }
    set loads {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { incr kept; continue }
    set driver [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} { incr kept; continue }
    lassign [$driver getLocation] x y
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$driver getName]_late -net_name [$driver getName]_late]
    set buffer [$block findInst [$buffer getName]]
    set added_net [[$buffer findITerm X] getNet]
    if {[latest_behind $added_net] > $latest} {
      [$driver findITerm A] connect $gated
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $added_net
      $driver setDoNotTouch $held
      incr kept
      continue
    }
    $driver setDoNotTouch $held
    $buffer setDoNotTouch 1
    incr delayed
  }
  set arrivals [top_register_arrivals]
  puts [format "clock step: %d gated register groups delayed, %d left as they were, the top's registers spread %.3f ns" \
    $delayed $kept [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  return $delayed
}

# An SRAM's leaf also clocks the SRAM's read registers, one buffer later (the tree stage). A
# leaf whose SRAM ends more than 0.24 ns before the top's latest register gets a copy of its
# buffer in front of it, so the SRAM and its read registers move together and the read path keeps
# its time; the copy is taken back if the read registers would then end after the latest register.
# The SRAMs are the earliest sinks of a top whose latest registers are read registers.
proc delay_sram_leaves {} {
  global sram_cell
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set latest [tcl::mathfunc::max {*}[top_register_arrivals]]
  set delayed 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_cell} { continue }
    set clock_pin [$inst findITerm A_CLK]
    set arrival [get_property [get_pins [$clock_pin getName]] arrival_max_rise]
    if {$arrival >= $latest - 0.24} { continue }
    set leaf [$clock_pin getNet]
    set driver ""
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { continue }
    set parent [[$driver findITerm A] getNet]
    lassign [$driver getLocation] x y
    # A leaf buffer of the tree stage is dont_touch; it is freed while its input is moved.
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] -load_pins [get_pins [$driver getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$driver getName]_late -net_name [$driver getName]_late]
    set buffer [$block findInst [$buffer getName]]
    if {[latest_behind $leaf] > $latest} {
      set added_net [[$buffer findITerm X] getNet]
      [$driver findITerm A] connect $parent
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $added_net
      $driver setDoNotTouch $held
      incr kept
      continue
    }
    $driver setDoNotTouch $held
    $buffer setDoNotTouch 1
    incr delayed
    puts [format "clock step: %s at %.3f ns, delayed to %.3f ns" [$inst getName] $arrival \
      [get_property [get_pins [$clock_pin getName]] arrival_max_rise]]
  }
  set arrivals [top_register_arrivals]
  puts [format "clock step: %d SRAM leaves delayed, %d left as they were, the top's registers spread %.3f ns" \
    $delayed $kept [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
  return $delayed
}

proc balance_clock {} {
  global tile_dir row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changes 0

  # Delay the early register leaves
  set arrivals [top_register_arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set spread [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}]
  set early_leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_leaf_\d+_clk$} [$inst getName]]} { continue }
    set sinks {}
    set others 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { continue }
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        incr others
      }
      lappend sinks $iterm
    }
    if {$others || ![llength $sinks]} { continue }
    set earliest [tcl::mathfunc::min {*}[lmap iterm $sinks {get_property [get_pins [$iterm getName]] arrival_max_rise}]]
    if {$earliest < $latest - 0.24} {
      lappend early_leaves $inst
    }
  }
  foreach inst $early_leaves {
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell [[$inst getMaster] getName] -load_pins [get_pins [$inst getName]/A] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name [$inst getName]_late -net_name [$inst getName]_late]
    [$block findInst [$buffer getName]] setDoNotTouch 1
    incr changes
  }
  set arrivals [top_register_arrivals]
  puts [format "clock step: %d early leaves delayed, the top's registers spread %.3f ns before and %.3f ns after" \
    [llength $early_leaves] $spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]

  # Delay the early registers behind clock gates
  incr changes [delay_gated_registers]

  # Delay the early SRAM leaves, with the read registers behind them
  incr changes [delay_sram_leaves]
  set arrivals [top_register_arrivals]
  set target [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]

  # Bring each tile to the middle of the top's registers
  set tile_arrival [string trim [read [set channel [open $tile_dir/clock_arrival.txt]]]]
  close $channel
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach tile [get_cells -filter "ref_name == kieserite_tile" *] {
    set tile_name [get_full_name $tile]
    set pin_term [[$block findInst $tile_name] findITerm clk]
    set before [tile_offset $tile_name $target $tile_arrival]
    for {set round 0} {$round < 3} {incr round} {
      set offset [tile_offset $tile_name $target $tile_arrival]
      if {abs($offset) < 0.02} { break }
      set driver ""
      foreach iterm [[$pin_term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$offset > 0} {
        # Early: add a buffer in front of the pin, of the size that lands nearest
        set box [$pin_term getBBox]
        set location [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin]) / $dbu - 2 * $row_height}]]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $tile_name/clk] -location $location \
          -buffer_name ${tile_name}_clock_trim -net_name ${tile_name}_clock_trim]
        set buffer [$block findInst [$buffer getName]]
        set best ""
        set best_offset [expr {abs($offset)}]
        foreach size $sizes {
          $buffer swapMaster [[ord::get_db] findMaster $size]
          set trial [expr {abs([tile_offset $tile_name $target $tile_arrival])}]
          if {$trial < $best_offset} {
            set best $size
            set best_offset $trial
          }
        }
        if {$best eq ""} {
          set added_net [[$buffer findITerm X] getNet]
          $pin_term connect [[$buffer findITerm A] getNet]
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $added_net
          break
        }
        $buffer swapMaster [[ord::get_db] findMaster $best]
        $buffer setDoNotTouch 1
        incr changes
      } else {
        # Late: resize the buffer that drives the pin, or take it out
        if {$driver eq "" || ![string match ${tile_name}_clock_* [$driver getName]]} { break }
        $driver setDoNotTouch 0
        set original [[$driver getMaster] getName]
        set best $original
        set best_offset [expr {abs($offset)}]
        foreach size $sizes {
          $driver swapMaster [[ord::get_db] findMaster $size]
          set trial [expr {abs([tile_offset $tile_name $target $tile_arrival])}]
          if {$trial < $best_offset} {
            set best $size
            set best_offset $trial
          }
        }
        $driver swapMaster [[ord::get_db] findMaster $original]
        set upstream [[$driver findITerm A] getNet]
        set driven [[$driver findITerm X] getNet]
        $pin_term connect $upstream
        set removed_offset [expr {abs([tile_offset $tile_name $target $tile_arrival])}]
        if {$removed_offset < $best_offset} {
          odb::dbInst_destroy $driver
          odb::dbNet_destroy $driven
          incr changes
          continue
        }
        $pin_term connect $driven
        $driver swapMaster [[ord::get_db] findMaster $best]
        $driver setDoNotTouch 1
        if {$best ne $original} {
          incr changes
        }
        break
      }
    }
    puts [format "clock step: %s %.3f ns before the middle of the top's registers, %.3f ns after the step" \
      $tile_name $before [tile_offset $tile_name $target $tile_arrival]]
  }
  return $changes
}

run_eco $design $results_dir $reports_dir Metal5 balance_clock
stage_done eco $start
