# Scan chain stitching

# Find the net on an instance pin
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Find the output pin that drives a net
proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Trace a clock net back through gates and buffers to its port
# An inverter on the way marks the domain with a leading "~".
proc scan_clock_root {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[info exists ::scan_root_of($net)]} {
      set root $::scan_root_of($net)
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      set root [[lindex $ports 0] getName]
      break
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      error "scan_stitch: clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
      set net [scan_pin_net $inst CLK]
    } elseif {[llength $inputs] == 2} {
      if {[string match *inv* [$master getName]]} {
        set inverted [expr {!$inverted}]
      }
      set net [lindex $inputs 1]
    } else {
      error "scan_stitch: clock net reaches [$inst getName] ([$master getName]), which is no gate or buffer"
    }
  }
  if {![info exists root]} {
    error "scan_stitch: clock tracing did not end"
  }
  if {$inverted} {
    set root ~$root
  }
  return $root
}

# Give the centre of a pin or, failing that, of its instance
proc scan_pin_xy {iterm} {
  set xy [$iterm getAvgXY]
  if {[lindex $xy 0]} {
    return [lrange $xy 1 2]
  }
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_xy {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Remove the tie cell and buffers that drove a port and now drive nothing
# Any other cell on the way is left alone, so only a tie-off is taken out.
proc scan_remove_tie_off {net} {
  while {$net ne "NULL"} {
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return
    }
    set driver [scan_net_driver $net]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *tie* $master]} {
      set next NULL
    } elseif {[string match *buf* $master]} {
      set next [scan_pin_net $inst A]
    } else {
      puts "scan_stitch: warning: [$net getName], cut from its port, is still driven by [$inst getName] ($master)"
      return
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $next
  }
}

# Put a new cell at a point inside the core, for the next placement to refine
proc scan_place {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Split items {x y ...} into groups of at most max_size by halving the longer side
proc scan_cluster {items max_size} {
  if {[llength $items] <= $max_size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_cluster [lrange $sorted 0 $half-1] $max_size] \
    [scan_cluster [lrange $sorted $half end] $max_size]]
}

# Order placed items {x y inst} in a snake through columns of equal width
# Empty columns are skipped. The count of columns that hold an item is made
# even when the snake must end on the side where it starts, and odd otherwise,
# by halving the last column. Returns the column count and the instances.
proc scan_snake {items column_width westward northward end_where_started} {
  if {[llength $items] == 0} {
    return [list 0 {}]
  }
  set xs [lmap item $items {lindex $item 0}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set high_x [tcl::mathfunc::max {*}$xs]
  set count [expr {max(1, int(ceil(double($high_x - $low_x + 1) / $column_width)))}]
  set width [expr {double($high_x - $low_x + 1) / $count}]
  array set in_column {}
  foreach item $items {
    set column [expr {min($count - 1, int(([lindex $item 0] - $low_x) / $width))}]
    lappend in_column($column) $item
  }
  set runs {}
  foreach column [lsort -integer [array names in_column]] {
    lappend runs [lsort -integer -index 0 $in_column($column)]
  }
  if {$westward} {
    set runs [lreverse [lmap run $runs {lreverse $run}]]
  }
  if {([llength $runs] % 2 == 0) != $end_where_started && [llength [lindex $runs end]] > 1} {
    set runs [lreplace $runs end end {*}[scan_split [lindex $runs end] 2]]
  }
  set order {}
  set column 0
  foreach run $runs {
    set run [lsort -integer -index 1 $run]
    if {($column % 2 == 0) != $northward} {
      set run [lreverse $run]
    }
    foreach item $run {
      lappend order [lindex $item 2]
    }
    incr column
  }
  return [list [llength $runs] $order]
}

# Split a list into count runs of nearly equal length
proc scan_split {items count} {
  set runs {}
  set total [llength $items]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend runs [lrange $items $first $last]
  }
  return $runs
}

proc scan_json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

# Stitch the scan chains by location and buffer the scan enable
# domains maps each clock port to the chain indices that its flops fill, for
# example {clk {4 5} fabric_clk {6}}. Options: -scan_in, -scan_out, -scan_enable
# (port names), -sync_patterns (instance patterns of synchronizer first stages),
# -column_width (um), -max_fanout and -netlist (1 writes scan_stitch.v).
proc scan_stitch {domains results_dir args} {
  set start [clock seconds]
  set options [dict merge {
    -scan_in scan_in -scan_out scan_out -scan_enable scan_en
    -sync_patterns {*sync*.stage1*} -column_width 30 -max_fanout 8 -netlist 1
    -lockup_cell sg13g2_dllrq_1 -tie_cell sg13g2_tiehi -buffer_cell sg13g2_buf_2
    -spare_pattern spare_*
  } $args]
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array unset ::scan_root_of
  file mkdir $results_dir

  # Sort the scan flops into clock domains
  # Spare flops have every input tied and stay off the chains.
  set flops_of [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} { continue }
    if {[string match [dict get $options -spare_pattern] [$inst getName]]} { continue }
    set clock_net [scan_pin_net $inst CLK]
    if {$clock_net eq "NULL"} {
      error "scan_stitch: [$inst getName] has no clock"
    }
    set root [scan_clock_root $clock_net]
    set ::scan_root_of($clock_net) $root
    set domain_of($inst) $root
    dict lappend flops_of $root $inst
    incr flop_count
  }
  dict for {root flops} $flops_of {
    puts "scan_stitch: [llength $flops] scan flops on $root"
    if {![dict exists $domains $root]} {
      error "scan_stitch: no chain is given for the flops on $root"
    }
  }

  # Mark synchronizer first stages
  # A chain must not end on one, so a stage taken by name or fed straight from
  # another domain's flop is kept off each chain's last place.
  set first_stages 0
  foreach root [dict keys $flops_of] {
    foreach inst [dict get $flops_of $root] {
      set first 0
      foreach pattern [dict get $options -sync_patterns] {
        if {[string match $pattern [$inst getName]]} {
          set first 1
        }
      }
      set data_net [scan_pin_net $inst D]
      if {!$first && $data_net ne "NULL"} {
        set driver [scan_net_driver $data_net]
        if {$driver ne "NULL" && [info exists domain_of([$driver getInst])] \
            && $domain_of([$driver getInst]) ne $root} {
          set first 1
        }
      }
      set first_stage($inst) $first
      incr first_stages $first
    }
  }
  puts "scan_stitch: $first_stages synchronizer first stages"

  # Order each domain's flops
  # A domain is cut into as many vertical strips as it has chains, with equal
  # flop counts, and each chain snakes through its strip in columns of
  # column_width.
  set chains {}
  dict for {root indices} $domains {
    if {![dict exists $flops_of $root]} {
      error "scan_stitch: no scan flop is clocked from $root"
    }
    set chain_ports {}
    foreach index $indices {
      set in_port [$block findBTerm "[dict get $options -scan_in]\[$index\]"]
      set out_port [$block findBTerm "[dict get $options -scan_out]\[$index\]"]
      if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan_stitch: chain $index has no scan_in or scan_out port"
      }
      set in_xy [scan_port_xy $in_port]
      lappend chain_ports [list $index $in_port $out_port {*}$in_xy {*}[scan_port_xy $out_port]]
    }
    set chain_ports [lsort -integer -index 3 [lsort -integer -index 0 $chain_ports]]

    set located {}
    foreach inst [dict get $flops_of $root] {
      lassign [$inst getLocation] x y
      lappend located [list $x $y $inst]
    }
    set strips [scan_split [lsort -integer -index 0 $located] [llength $chain_ports]]

    foreach strip $strips ports $chain_ports {
      lassign $ports index in_port out_port in_x in_y out_x out_y
      set xs [lmap item $strip {lindex $item 0}]
      set ys [lmap item $strip {lindex $item 1}]
      set low_x [tcl::mathfunc::min {*}$xs]
      set high_x [tcl::mathfunc::max {*}$xs]
      set mean_x [expr {($low_x + $high_x) / 2}]
      set mean_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
      set northward [expr {$in_y <= $mean_y}]
      set column_width [expr {[dict get $options -column_width] * $dbu}]

      # Snake across the strip to a port on its far side, or out and back to one beside scan_in
      # Going out and back, the half of the strip nearer the ports is crossed
      # first and the far half on the way back.
      if {abs($in_x - $out_x) > ($high_x - $low_x) / 2} {
        set westward [expr {$in_x > $out_x}]
        lassign [scan_snake $strip $column_width $westward $northward 1] columns order
      } else {
        set westward [expr {$in_x > $mean_x}]
        set by_y [lsort -integer -index 1 $strip]
        lassign [scan_split $by_y 2] south_half north_half
        if {$northward} {
          set near_half $south_half
          set far_half $north_half
        } else {
          set near_half $north_half
          set far_half $south_half
        }
        lassign [scan_snake $near_half $column_width $westward $northward 0] out_columns out_order
        lassign [scan_snake $far_half $column_width [expr {!$westward}] $northward 1] back_columns back_order
        set columns [expr {$out_columns + $back_columns}]
        set order [concat $out_order $back_order]
      }

      # Move a synchronizer first stage off the last place
      set last [expr {[llength $order] - 1}]
      if {$first_stage([lindex $order $last])} {
        for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
          if {!$first_stage([lindex $order $i])} {
            set moved [lindex $order $i]
            set order [lreplace $order $i $i]
            lappend order $moved
            break
          }
        }
        if {$first_stage([lindex $order end])} {
          error "scan_stitch: chain $index holds only synchronizer first stages"
        }
      }

      # Sum the chain's wire from port to port, as placed so far
      lassign [scan_port_xy $in_port] x y
      set wire 0
      foreach inst $order {
        lassign [$inst getLocation] next_x next_y
        incr wire [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set x $next_x
        set y $next_y
      }
      incr wire [expr {abs($out_x - $x) + abs($out_y - $y)}]
      set wire [expr {double($wire) / $dbu / 1000.0}]
      lappend chains [list $index $root $in_port $out_port $order $columns $wire]
    }
  }
  set chains [lsort -integer -index 0 $chains]

  # Connect each chain and end it in a lockup latch
  # The latch opens while the clock is low, so the next chain segment, in the
  # next tile or behind a skewed tree, takes the bit half a cycle late rather
  # than early. Its reset is tied high.
  set lockup_master [$db findMaster [dict get $options -lockup_cell]]
  set tie_master [$db findMaster [dict get $options -tie_cell]]
  foreach chain $chains {
    lassign $chain index root in_port out_port order columns
    set net [$in_port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_in"]
      $in_port connect $net
    }
    foreach inst $order {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
      }
      $scan_data connect $net
      set output [$inst findITerm Q]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${index}_[llength $order]_[$inst getId]"]
        $output connect $net
      }
    }
    set last_inst [lindex $order end]

    set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
    set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$index"]
    set tie_net [odb::dbNet_create $block "scan_lockup_high_$index"]
    [$tie findITerm L_HI] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    [$lockup findITerm D] connect $net
    [$lockup findITerm GATE_N] connect [scan_pin_net $last_inst CLK]

    # Replace the port's tie-off by the latch
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      scan_remove_tie_off $old_net
    }
    set out_name [$out_port getName]
    if {[$block findNet $out_name] ne "NULL"} {
      set out_name "scan_chain_${index}_out"
    }
    set out_net [odb::dbNet_create $block $out_name]
    $out_port connect $out_net
    [$lockup findITerm Q] connect $out_net

    lassign [scan_port_xy $out_port] out_x out_y
    lassign [$last_inst getLocation] last_x last_y
    set latch_x [expr {($out_x + $last_x) / 2}]
    set latch_y [expr {($out_y + $last_y) / 2}]
    scan_place $lockup $latch_x $latch_y
    scan_place $tie [expr {$latch_x + [$lockup_master getWidth]}] $latch_y
  }

  # Buffer the scan enable in clusters of at most max_fanout pins
  set enable_port [$block findBTerm [dict get $options -scan_enable]]
  set enable_net [$enable_port getNet]
  set buffer_master [$db findMaster [dict get $options -buffer_cell]]
  set max_fanout [dict get $options -max_fanout]
  # Collect the enable's pins behind any buffers that placement put in, and remove those
  set sinks {}
  set removed 0
  set buffered {}
  set nets [list $enable_net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set output [$inst getFirstOutput]
      if {[string match *_buf_* [$master getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
        lappend buffered $inst
      } else {
        lappend sinks [concat [scan_pin_xy $iterm] $iterm]
      }
    }
  }
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if {[$iterm getNet] ne $enable_net} {
      $iterm disconnect
      $iterm connect $enable_net
    }
  }
  foreach inst [lsort -unique $buffered] {
    set net [[$inst getFirstOutput] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  set enable_sinks [llength $sinks]
  if {$removed > 0} {
    puts "scan_stitch: $removed buffers removed from the scan enable"
  }
  set level 0
  set buffers 0
  while {[llength $sinks] > $max_fanout} {
    set next {}
    set group_index 0
    foreach group [scan_cluster $sinks $max_fanout] {
      set name "scan_en_buffer_${level}_$group_index"
      set buffer [odb::dbInst_create $block $buffer_master $name]
      set net [odb::dbNet_create $block "scan_en_${level}_$group_index"]
      set sum_x 0
      set sum_y 0
      foreach sink $group {
        lassign $sink x y iterm
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      scan_place $buffer $x $y
      [$buffer findITerm X] connect $net
      set input [$buffer findITerm A]
      $input connect $enable_net
      lappend next [list $x $y $input]
      incr group_index
      incr buffers
    }
    set sinks $next
    incr level
  }
  puts "scan_stitch: scan enable drives $enable_sinks pins through $buffers buffers in $level levels"

  # Write the chain order and the chain list
  set report [open $results_dir/scan_chains.rpt w]
  set listing [open $results_dir/scan_chains.json w]
  puts $report "Scan chains of [$block getName]\n"
  puts $report [format "%-6s %-12s %-14s %-14s %6s %8s %10s" chain clock scan_in scan_out flops columns wire_mm]
  foreach chain $chains {
    lassign $chain index root in_port out_port order columns wire
    puts $report [format "%-6d %-12s %-14s %-14s %6d %8d %10.1f" $index $root [$in_port getName] \
      [$out_port getName] [llength $order] $columns $wire]
  }
  puts $listing "\{\n  \"design\": [scan_json_string [$block getName]],"
  puts $listing "  \"scan_enable\": [scan_json_string [dict get $options -scan_enable]],"
  puts $listing "  \"chains\": \["
  set chain_count 0
  foreach chain $chains {
    lassign $chain index root in_port out_port order columns
    puts $report "\nChain $index, [$in_port getName] to [$out_port getName] on $root\n"
    puts $report [format "%6s %10s %10s  %-18s %s" place x_um y_um cell instance]
    set position 0
    set names {}
    foreach inst $order {
      lassign [$inst getLocation] x y
      set mark [expr {$first_stage($inst) ? "  (synchronizer first stage)" : ""}]
      puts $report [format "%6d %10.2f %10.2f  %-18s %s%s" $position [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}] [[$inst getMaster] getName] [$inst getName] $mark]
      lappend names [scan_json_string [$inst getName]]
      incr position
    }
    puts $report [format "%6s %10s %10s  %-18s %s" lockup "" "" [dict get $options -lockup_cell] scan_lockup_$index]
    incr chain_count
    puts $listing "    \{\"index\": $index, \"clock\": [scan_json_string $root],"
    puts $listing "     \"scan_in\": [scan_json_string [$in_port getName]], \"scan_out\": [scan_json_string [$out_port getName]],"
    puts $listing "     \"length\": [llength $order], \"lockup\": \"scan_lockup_$index\","
    puts $listing "     \"flops\": \[[join $names ", "]\]\}[expr {$chain_count < [llength $chains] ? "," : ""}]"
  }
  puts $listing "  \]\n\}"
  close $report
  close $listing

  if {[dict get $options -netlist]} {
    write_verilog $results_dir/scan_stitch.v
  }
  foreach chain $chains {
    lassign $chain index root in_port out_port order columns wire
    puts [format "scan_stitch: chain %d on %s, %d flops, %.1f mm of wire by Manhattan distance" \
      $index $root [llength $order] $wire]
  }
  puts [format "scan_stitch: %d flops in %d chains, done after %d s" $flop_count [llength $chains] \
    [expr {[clock seconds] - $start}]]
  return $chains
}
