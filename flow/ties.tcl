# Tie cells of block pins

# Share tie cells among the constant pins of each block
# Design repair gives every tied pin a tie cell of its own, so each SRAM holds
# about a hundred of them at its pin edge. The pins of one block that take the
# same constant are sorted along the edge and split into runs of at most
# max_loads pins (the library's fanout limit), and each run gets one tie cell at
# its middle, held out of repair, which would split the ties again. The caller
# legalizes the new cells.
proc share_block_ties {masters {max_loads 8}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set removed 0
  set added 0
  set old_ties [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] < 0} { continue }

    # Collect the pins that a tie cell drives alone
    set tied [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} { continue }
      set tie ""
      set others 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tie [$other getInst]
        } elseif {[$other getInst] ne $inst} {
          incr others
        }
      }
      if {$tie eq "" || $others > 0} { continue }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      dict lappend tied [[$tie getMaster] getName] [list $x $y $iterm $tie $net]
    }

    # Give each run of pins one tie cell
    dict for {tie_master pins} $tied {
      set master [$db findMaster $tie_master]
      set output [lindex [lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { $mterm getName } else { continue }
      }] 0]
      set pins [lsort -integer -index 1 [lsort -integer -index 0 $pins]]
      set run 0
      for {set first 0} {$first < [llength $pins]} {incr first $max_loads} {
        set members [lrange $pins $first [expr {$first + $max_loads - 1}]]
        set name "[$inst getName]_${tie_master}_$run"
        regsub -all {[^A-Za-z0-9_]} $name _ name
        set new_tie [odb::dbInst_create $block $master $name]
        set new_net [odb::dbNet_create $block ${name}_net]
        [$new_tie findITerm $output] connect $new_net
        lassign [lindex $members [expr {[llength $members] / 2}]] x y
        $new_tie setLocation $x $y
        $new_tie setPlacementStatus PLACED
        $new_tie setDoNotTouch 1
        foreach member $members {
          lassign $member x y iterm tie net
          $iterm disconnect
          $iterm connect $new_net
          dict set old_ties [$tie getName] $net
        }
        $new_net setDoNotTouch 1
        incr added
        incr run
      }
    }
  }

  # Remove the tie cells that now drive nothing
  dict for {tie_name net} $old_ties {
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy [$block findInst $tie_name]
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "share_block_ties: $removed tie cells replaced by $added, at most $max_loads pins each"
  return $added
}
