# Reset buffer tree

# Rebuild the buffers of a reset net as a tree by location
# The old buffers and inverter pairs behind the net's driver are removed, and the
# sinks are split by recursive bisection into groups of at most max_fanout, level
# by level, until one root is left, and a chain of buffers joins the driver to that
# root. Each buffer is put at the centre of its loads and snapped to the nearest row,
# so the caller must run detailed_placement afterwards.
# Buffers and nets of the tree are marked dont_touch to keep them out of repair.
# Buffers that drive buffers take trunk_master, and a leaf group wider than
# max_span_um (half perimeter) is split further. With drive 8 on the trunk, leaf
# nets of 800 um or a weak driver far from the root, the noise estimate of
# repair_design found nets that switching neighbours could flip, and it cannot
# mend them on a dont_touch net.
proc build_reset_tree {net_name {master_name sg13g2_buf_8} {prefix reset_tree_} \
    {trunk_master_name sg13g2_buf_16} {max_fanout 8} {max_span_um 400}} {
  set block [ord::get_db_block]
  set max_span [expr {int($max_span_um * [$block getDbUnitsPerMicron])}]
  set root [$block findNet $net_name]
  if {$root eq "NULL"} {
    error "build_reset_tree: no net $net_name"
  }
  set master [[ord::get_db] findMaster $master_name]
  set trunk_master [[ord::get_db] findMaster $trunk_master_name]
  if {$master eq "NULL" || $trunk_master eq "NULL"} {
    error "build_reset_tree: no master $master_name or $trunk_master_name"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} { continue }
    if {[$mterm getIoType] eq "INPUT"} {
      set input_pin [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set output_pin [$mterm getName]
    }
  }

  # Collect the sinks behind the old repeaters
  set sinks {}
  set old_insts {}
  set old_nets {}
  set stack [list $root]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [reset_tree_repeater $inst $root $prefix]
      if {$kind eq "buffer"} {
        lappend old_insts $inst
        set output [reset_tree_output $inst]
        if {$output ne "NULL"} {
          lappend old_nets $output
          lappend stack $output
        }
        continue
      }
      if {$kind eq "inverter"} {
        # Take an inverter out only together with every inverter that it drives.
        set output [reset_tree_output $inst]
        set seconds {}
        set paired [expr {$output ne "NULL" && [llength [$output getBTerms]] == 0}]
        if {$paired} {
          foreach load [$output getITerms] {
            if {[$load getInst] eq $inst} { continue }
            if {[reset_tree_repeater [$load getInst] $root $prefix] ne "inverter"} {
              set paired 0
              break
            }
            lappend seconds [$load getInst]
          }
        }
        if {$paired && [llength $seconds] > 0} {
          lappend old_insts $inst
          lappend old_nets $output
          foreach second $seconds {
            lappend old_insts $second
            set second_output [reset_tree_output $second]
            if {$second_output ne "NULL"} {
              lappend old_nets $second_output
              lappend stack $second_output
            }
          }
          continue
        }
      }
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} {
    error "build_reset_tree: net $net_name has no sinks"
  }

  # Note each sink's place
  set nodes {}
  set index 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend nodes [list $x $y $index]
    incr index
  }

  # Note the driver's place
  set driver_place [reset_tree_centre $nodes]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set driver_place [list $x $y]
      }
    }
  }
  foreach bterm [$root getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      set driver_place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }

  # Group each level by bisection until one root is left
  set levels {}
  while 1 {
    set count [expr {([llength $nodes] + $max_fanout - 1) / $max_fanout}]
    set groups [reset_tree_bisect $nodes $count [expr {[llength $levels] == 0 ? $max_span : 0}]]
    lappend levels $groups
    if {[llength $groups] == 1} { break }
    set nodes {}
    set index 0
    foreach group $groups {
      lappend nodes [list {*}[reset_tree_centre $group] $index]
      incr index
    }
  }

  # Run a chain of roots from the driver to the centre
  # Its buffers stand at most max_span_um apart, the first beside the driver, so
  # that no weak driver or lone long wire feeds the tree.
  lassign [reset_tree_centre [lindex $levels end 0]] centre_x centre_y
  lassign $driver_place driver_x driver_y
  set length [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
  set links [expr {max(1, int(ceil(double($length) / $max_span)))}]
  set places {}
  for {set link [expr {$links - 1}]} {$link >= 0} {incr link -1} {
    set x [expr {$driver_x + ($centre_x - $driver_x) * $link / $links}]
    set y [expr {$driver_y + ($centre_y - $driver_y) * $link / $links}]
    dict set places [llength $levels] [list $x $y]
    lappend levels [list [list [list $x $y 0]]]
  }
  set depth [llength $levels]

  # Take out the old repeaters
  # A tree built before is dont_touch, and odb refuses to disconnect its pins.
  $root setDoNotTouch 0
  foreach net $old_nets {
    $net setDoNotTouch 0
  }
  foreach inst $old_insts {
    $inst setDoNotTouch 0
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $old_insts {
    odb::dbInst_destroy $inst
  }
  foreach net [lsort -unique $old_nets] {
    odb::dbNet_destroy $net
  }

  # Note the rows for snapping
  # Rows in a block with macros are cut into pieces, so each buffer goes to the nearest piece.
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$row getOrient] [$row getSpacing]]
  }

  # Create the buffers from the leaves up
  set below {}
  set tree_insts {}
  set tree_nets [list $root]
  set per_level {}
  for {set step 0} {$step < $depth} {incr step} {
    set level [expr {$depth - $step}]
    set level_master [expr {$step == 0 ? $master : $trunk_master}]
    set width [$level_master getWidth]
    set height [$level_master getHeight]
    set buffers {}
    set index 0
    foreach group [lindex $levels $step] {
      set name $prefix${level}_$index
      if {[$block findInst $name] ne "NULL" || [$block findNet ${prefix}net_${level}_$index] ne "NULL"} {
        error "build_reset_tree: $name already exists"
      }
      set inst [odb::dbInst_create $block $level_master $name]
      set net [odb::dbNet_create $block ${prefix}net_${level}_$index]
      [$inst findITerm $output_pin] connect $net
      foreach node $group {
        set member [lindex $node 2]
        if {$step == 0} {
          [lindex $sinks $member] connect $net
        } else {
          [[lindex $below $member] findITerm $input_pin] connect $net
        }
      }

      if {[dict exists $places $step]} {
        lassign [dict get $places $step] x y
      } else {
        lassign [reset_tree_centre $group] x y
      }
      set x [expr {$x - $width / 2}]
      set y [expr {$y - $height / 2}]
      set best {}
      foreach row $rows {
        lassign $row row_x row_y row_end orient site_step
        if {$row_end - $row_x < $width} { continue }
        set row_place [expr {max($row_x, min($row_end - $width, $x))}]
        set distance [expr {abs($row_place - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set row_place [expr {$row_x + ($row_place - $row_x) / $site_step * $site_step}]
          set best [list $distance $row_place $row_y $orient]
        }
      }
      lassign $best distance x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend buffers $inst
      lappend tree_nets $net
      incr index
    }
    set below $buffers
    lappend tree_insts {*}$buffers
    set per_level [linsert $per_level 0 [list [llength $buffers] [$level_master getName]]]
  }
  [[lindex $below 0] findITerm $input_pin] connect $root
  global_connect

  # Protect the tree from repair
  # The flags go on last, because odb refuses to connect a pin of a dont_touch instance.
  foreach inst $tree_insts {
    $inst setDoNotTouch 1
  }
  foreach net $tree_nets {
    $net setDoNotTouch 1
  }

  puts "reset tree on $net_name: [llength $sinks] sinks, [llength $old_insts] old repeaters removed"
  set level 1
  set total 0
  foreach entry $per_level {
    lassign $entry count name
    puts "  level $level: $count $name"
    incr total $count
    incr level
  }
  puts "  depth $depth, $total buffers"
  return $depth
}

# Tell whether an instance is a buffer or inverter that the tree may remove
proc reset_tree_repeater {inst root prefix} {
  if {[$inst isDoNotTouch] && ![string match $prefix* [$inst getName]]} {
    return ""
  }
  set cell [sta::find_liberty_cell [[$inst getMaster] getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    return ""
  }
  set output [reset_tree_output $inst]
  if {$output ne "NULL" && ($output eq $root || [llength [$output getBTerms]] > 0)} {
    return ""
  }
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  return ""
}

# Return the net on an instance's output pin
proc reset_tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Split points {x y id} into count groups of nearly equal size
# The group sizes follow the point counts, so no group takes more than its share.
# A group wider than max_span (half perimeter, 0 for no limit) is split further.
proc reset_tree_bisect {points count {max_span 0}} {
  set x_values [lmap point $points {lindex $point 0}]
  set y_values [lmap point $points {lindex $point 1}]
  set x_span [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set y_span [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  if {$count <= 1} {
    if {$max_span <= 0 || [llength $points] < 2 || $x_span + $y_span <= $max_span} {
      return [list $points]
    }
    set count 2
  }
  set axis [expr {$x_span >= $y_span ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set first_count [expr {$count / 2}]
  set total [llength $points]
  set split [expr {($total * $first_count + $count - 1) / $count}]
  return [concat \
    [reset_tree_bisect [lrange $sorted 0 [expr {$split - 1}]] $first_count $max_span] \
    [reset_tree_bisect [lrange $sorted $split end] [expr {$count - $first_count}] $max_span]]
}

# Return the mean place of a group of points
proc reset_tree_centre {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# Find the net that carries a synchronized reset to the registers
# The search runs forward from the synchronizer's last stage through buffers to
# the first other gate, the test-mode bypass, whose output is the reset net.
# Buffers that placement put on that net are taken off by build_reset_tree.
proc reset_net_behind {stage_name {max_depth 8}} {
  set block [ord::get_db_block]
  set stage [$block findInst $stage_name]
  if {$stage eq "NULL"} {
    error "reset_net_behind: no instance $stage_name"
  }
  set queue [list [[$stage findITerm Q] getNet]]
  for {set depth 0} {$depth < $max_depth && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach net $queue {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} { continue }
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
          if {![string match sg13g2_buf_* [$master getName]]} {
            return [[$output getNet] getName]
          }
          lappend next [$output getNet]
        }
      }
    }
    set queue $next
  }
  error "reset_net_behind: no gate behind $stage_name within $max_depth buffers"
}
