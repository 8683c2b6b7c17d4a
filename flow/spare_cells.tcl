# Spare cell groups

# Cells of one group by kind, master and count
# The flop is the scan flop with reset that every flop of the design becomes.
set spare_group_cells {
  nand sg13g2_nand2_1 2
  nor sg13g2_nor2_1 2
  inv sg13g2_inv_1 2
  mux sg13g2_mux2_1 1
  buf sg13g2_buf_2 1
  flop sg13g2_sdfrbpq_1 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_loads 8

# Place spare groups in free row segments near the points of a grid
# Each area is {x0 y0 x1 y1} in microns. Spacing is {columns rows} for a grid in
# every area, or one number for a pitch in microns, where a grid point whose
# nearest free segment already holds a group within half a pitch is dropped.
# Region boxes are kept clear unless avoid_regions is 0, which suits a stage that
# drops its regions before legalisation. Soft blockages, which keep only the
# placer's movable cells out, may be passed over in the same way. Supplies are
# left to global_connect.
proc place_spare_groups {prefix areas spacing {avoid_regions 1} {avoid_soft_blockages 1}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Find the masters and the group width
  set members {}
  foreach {kind master_name count} $::spare_group_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "place_spare_groups: no master $master_name"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend members $kind$index $master
    }
  }
  set tie_master [$db findMaster $::spare_tie_cell]
  if {$tie_master eq "NULL"} {
    error "place_spare_groups: no master $::spare_tie_cell"
  }
  set tie_pin ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      set tie_pin [$mterm getName]
    }
  }

  # Share the inputs out over tie cells of at most eight loads each
  # A cell's inputs stay on one tie, so the ties serve the gates, the MUX2 and the
  # buffer, and the flop.
  set tie_of {}
  set ties 1
  set loads 0
  foreach {kind master} $members {
    set inputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {$loads + $inputs > $::spare_tie_loads} {
      incr ties
      set loads 0
    }
    incr loads $inputs
    lappend tie_of $kind [expr {$ties - 1}]
  }
  set tie_members {}
  for {set index 0} {$index < $ties} {incr index} {
    lappend tie_members tie$index $tie_master
  }
  set members [concat $tie_members $members]
  set group_width 0
  set group_area 0.0
  foreach {kind master} $members {
    incr group_width [$master getWidth]
    set group_area [expr {$group_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  # Collect the obstacles: placed cells with their halos, blockages and regions
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} { continue }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set left 0
    set bottom 0
    set right 0
    set top 0
    if {$halo ne "NULL"} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
    }
    lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
      [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
  }
  foreach blockage [$block getBlockages] {
    if {!$avoid_soft_blockages && [$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {$avoid_regions} {
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Cut the rows inside the areas into free segments on the site grid
  # A segment is {y orient x0 x1 origin step height}.
  set segments {}
  foreach area $areas {
    lassign [lmap value $area {expr {int(round($value * $dbu))}}] area_x0 area_y0 area_x1 area_y1
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] < $area_y0 || [$box yMax] > $area_y1} { continue }
      set low [expr {max([$box xMin], $area_x0)}]
      set high [expr {min([$box xMax], $area_x1)}]
      if {$low >= $high} { continue }
      set free [list [list $low $high]]
      foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y1 <= [$box yMin] || $y0 >= [$box yMax]} { continue }
        set cut {}
        foreach piece $free {
          lassign $piece piece_low piece_high
          if {$x1 <= $piece_low || $x0 >= $piece_high} {
            lappend cut $piece
            continue
          }
          if {$x0 > $piece_low} {
            lappend cut [list $piece_low $x0]
          }
          if {$x1 < $piece_high} {
            lappend cut [list $x1 $piece_high]
          }
        }
        set free $cut
      }
      set origin [lindex [$row getOrigin] 0]
      set step [$row getSpacing]
      foreach piece $free {
        lassign $piece piece_low piece_high
        set piece_low [expr {$origin + (($piece_low - $origin + $step - 1) / $step) * $step}]
        set piece_high [expr {$origin + (($piece_high - $origin) / $step) * $step}]
        if {$piece_high - $piece_low >= $group_width} {
          lappend segments [list [$box yMin] [$row getOrient] $piece_low $piece_high $origin $step [$box dy]]
        }
      }
    }
  }
  if {[llength $segments] == 0} {
    error "place_spare_groups: no free row segment of [expr {double($group_width) / $dbu}] um in the areas"
  }

  # Lay out the grid points of every area
  set points {}
  set pitch 0
  foreach area $areas {
    lassign [lmap value $area {expr {int(round($value * $dbu))}}] area_x0 area_y0 area_x1 area_y1
    if {[llength $spacing] == 2} {
      lassign $spacing columns rows
    } else {
      set pitch [expr {int(round($spacing * $dbu))}]
      set columns [expr {max(1, int(round(double($area_x1 - $area_x0) / $pitch)))}]
      set rows [expr {max(1, int(round(double($area_y1 - $area_y0) / $pitch)))}]
    }
    for {set row_index 0} {$row_index < $rows} {incr row_index} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [expr {$area_x0 + ($column + 0.5) * ($area_x1 - $area_x0) / $columns}] \
          [expr {$area_y0 + ($row_index + 0.5) * ($area_y1 - $area_y0) / $rows}]
      }
    }
  }

  # Place one group in the free segment nearest each point
  set groups 0
  set dropped 0
  set centres {}
  foreach {point_x point_y} $points {
    set best -1
    set best_distance 0
    set index 0
    foreach segment $segments {
      lassign $segment y orient low high origin step height
      if {$high - $low >= $group_width} {
        set x [expr {min(max($point_x - $group_width / 2.0, $low), $high - $group_width)}]
        set x [expr {$low + int(($x - $low) / $step) * $step}]
        set distance [expr {hypot($x + $group_width / 2.0 - $point_x, $y + $height / 2.0 - $point_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
          set best_x $x
        }
      }
      incr index
    }
    if {$best < 0} {
      error [format "place_spare_groups: no free row segment left for group %d near (%.2f, %.2f) um" \
        $groups [expr {$point_x / $dbu}] [expr {$point_y / $dbu}]]
    }
    lassign [lindex $segments $best] y orient low high origin step height
    set centre_x [expr {$best_x + $group_width / 2.0}]
    set centre_y [expr {$y + $height / 2.0}]

    # Drop a point that lands beside a group already placed
    if {$pitch > 0} {
      set near 0
      foreach {other_x other_y} $centres {
        if {hypot($centre_x - $other_x, $centre_y - $other_y) < $pitch / 2.0} {
          set near 1
        }
      }
      if {$near} {
        incr dropped
        continue
      }
    }

    # Create the cells side by side and tie their inputs low
    set nets {}
    for {set index 0} {$index < $ties} {incr index} {
      set net [odb::dbNet_create $block ${prefix}${groups}_low$index]
      if {$net eq "NULL"} {
        error "place_spare_groups: net ${prefix}${groups}_low$index exists already"
      }
      lappend nets $net
    }
    set x $best_x
    foreach {kind master} $members {
      set inst [odb::dbInst_create $block $master ${prefix}${groups}_$kind]
      if {$inst eq "NULL"} {
        error "place_spare_groups: instance ${prefix}${groups}_$kind exists already"
      }
      if {[regexp {^tie(\d+)$} $kind -> index]} {
        [$inst findITerm $tie_pin] connect [lindex $nets $index]
      } else {
        set net [lindex $nets [dict get $tie_of $kind]]
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
          }
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      if {$kind ne "flop0"} {
        $inst setDoNotTouch 1
      }
      incr x [$master getWidth]
    }
    foreach net $nets {
      $net setDoNotTouch 1
    }

    # Take the group out of its segment
    set pieces {}
    if {$best_x - $low >= $group_width} {
      lappend pieces [list $y $orient $low $best_x $origin $step $height]
    }
    if {$high - $x >= $group_width} {
      lappend pieces [list $y $orient $x $high $origin $step $height]
    }
    set segments [lreplace $segments $best $best {*}$pieces]
    lappend centres $centre_x $centre_y
    incr groups
  }

  # Report the groups
  set cells [expr {$groups * [llength $members] / 2}]
  puts [format "place_spare_groups: %d groups, %d cells, %.1f um2 placed as %s*, %d grid points dropped beside a group" \
    $groups $cells [expr {$groups * $group_area}] $prefix $dropped]
  return $groups
}
