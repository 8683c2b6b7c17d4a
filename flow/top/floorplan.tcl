# Top floorplan

source [file join [file dirname [info script]] .. common.tcl]
set start [clock seconds]
set design kieserite
set tile_design kieserite_tile
set outline [env_or OUTLINE ""]
set results_dir [env_or RESULTS_DIR $repo_dir/build/pd_top]
set tile_dir [env_or TILE_RESULTS_DIR $repo_dir/build/pd_tile]
file mkdir $results_dir

# Read the top with the tile's abstract and the SRAM views
read_views [list $tile_dir/$tile_design.lef $sram_dir/lef/$sram_cell.lef] \
  [list $tile_dir/${tile_design}_slow.lib $sram_dir/lib/${sram_cell}_slow_1p08V_125C.lib]
read_verilog [env_or SYNTH_NETLIST_FILES $repo_dir/build/$design/synth.v]
link_design $design
read_timing [find_sdc $design]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }

# Find the tiles and the banks
# Tiles are ordered by the number in their name, west to east. Data banks are
# the SRAMs inside the memory, ordered by bank number, and the others hold contexts.
# The two-page top has a second data bank of each number, in page 1.
set tiles {}
set data_banks {}
set page1_banks {}
set context_banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $tile_design} {
    if {![regexp {u_tile_(\d+)$} [$inst getName] -> index]} {
      error "tile instance [$inst getName] has no number"
    }
    lappend tiles [list $index $inst]
  } elseif {[$master getName] eq $sram_cell} {
    if {[regexp {memory.*bank\\?\[(\d+)\\?\].*g_page1} [$inst getName] -> index]} {
      lappend page1_banks [list $index $inst]
    } elseif {[regexp {memory.*bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      lappend data_banks [list $index $inst]
    } else {
      lappend context_banks [list [$inst getName] $inst]
    }
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
set data_banks [lmap entry [lsort -integer -index 0 $data_banks] {lindex $entry 1}]
set page1_banks [lmap entry [lsort -integer -index 0 $page1_banks] {lindex $entry 1}]
set context_banks [lmap entry [lsort -dictionary -index 0 $context_banks] {lindex $entry 1}]
puts "found [llength $tiles] tiles, [llength $data_banks] + [llength $page1_banks] data banks, [llength $context_banks] context banks"
set pages [expr {$outline eq "16k" ? 2 : 1}]
if {[llength $tiles] != 6 || [llength $data_banks] != 8 || [llength $page1_banks] != 8 * ($pages - 1) ||
    [llength $context_banks] != 4} {
  error "expected 6 tiles, $pages pages of 8 data banks and 4 context banks"
}
set srams [expr {[llength $data_banks] + [llength $page1_banks] + [llength $context_banks]}]

# Sum the top's own cell area, with every flop at its scan twin's size
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[regexp {^sg13g2_(dfrbp.*)$} [$master getName] -> flop]} {
    set twin [[ord::get_db] findMaster sg13g2_s$flop]
    if {$twin ne "NULL"} {
      set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "top cell area %.0f um2 with scan flops" $cell_area]

# Take block sizes from their views
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_master [[lindex $data_banks 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# Set the vertical plan
# A strip of eight rows (30.24 um) under the tile row carries the clock trunk,
# reset and test controls to the tiles' south pins.
set margin_x [expr {10 * $site_width}]
set margin_y $row_height
set strip [expr {8 * $row_height}]
set tile_y [expr {$margin_y + $strip}]
set core_top [expr {$tile_y + $tile_height + $row_height}]
set core_rows [expr {int(ceil(($core_top - $margin_y) / $row_height))}]
set core_top [expr {$margin_y + $core_rows * $row_height}]
set die_height [expr {$core_top + $margin_y}]

# Set the SRAM stacks
# The SRAMs stand in columns of facing pairs: the upper SRAM of a pair stands
# upright with its pins on its lower edge and the lower one is mirrored, so both
# pin edges face an 80 um logic channel. Rows keep 10 um from every block.
# The SRAMs block Metal2 and Metal4, so the gap between two columns is the only
# way north and south for the far column's wires west of the crossbar. At two
# halos (20 um) it ran over its capacity along its whole length, so it is 60 um
# wide and holds no rows, which the supply stripes could not reach there.
# Two columns of six fill the released strip. Three pairs do not fit the
# low-profile core (892 um), so it takes three columns of four.
set columns [env_or TOP_SRAM_COLUMNS 2]
if {$columns ni {2 3}} {
  error "TOP_SRAM_COLUMNS must be 2 or 3"
}
set halo 10.0
set pin_channel 80.0
set back_gap 20.0
set column_gap 60.0
set column_pitch [expr {ceil(($sram_width + $column_gap) / $site_width) * $site_width}]
set pair_height [expr {2 * $sram_height + $pin_channel}]

# Size the west region from the top's cell area
# The top's logic fills 53 % of the free rows at the floorplan, so that it lands
# near 62 % after the tree and repair. The two SRAM columns and a crossbar
# strip of at least 100 um along tile 0 set the least width.
set utilization [expr {[env_or CORE_UTILIZATION 53] / 100.0}]
set core_height [expr {$core_top - $margin_y}]
set sram_keepout [expr {$srams * ($sram_width + 2 * $halo) * ($sram_height + 2 * $halo)}]
set west_width [expr {($cell_area / $utilization + $sram_keepout) / $core_height + ($columns - 1) * ($column_gap - 2 * $halo)}]
set least_width [expr {$columns * $column_pitch + 100.0 + $halo}]
if {$west_width < $least_width} {
  set west_width $least_width
}
set sized_x [expr {$margin_x + ceil($west_width / $site_width) * $site_width}]

# Keep the outline of the released top
# The top is a drop-in replacement, so the tile row starts where it did in the
# first release (2,489 sites from the die edge), and the die width follows. The
# low-profile top sets its own start, within its die-area goal.
set tile_x [expr {[env_or TOP_TILE_X_SITES 2489] * $site_width}]
puts [format "tile row from x %.2f um, %.2f um at the sizing above" $tile_x $sized_x]

# Set the tile row
# Channels of 41 sites (19.68 um) keep within the 20 um limit and keep every
# tile on the site grid, so facing pins share a Metal3 track. Rows east of
# tile 5 hold the ties of its east inputs.
set channel [expr {41 * $site_width}]
set tile_pitch [expr {$tile_width + $channel}]
set row_end [expr {$tile_x + 6 * $tile_pitch - $channel}]
set east_rows [expr {$halo + 32 * $site_width}]
set die_width [expr {$row_end + $east_rows + $margin_x}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] $core_top]
puts [format "top die %.2f x %.2f um (%.2f mm2), west region %.2f um, tiles from x %.2f" \
  $die_width $die_height [expr {$die_width * $die_height / 1e6}] [expr {$tile_x - $margin_x}] $tile_x]

# Lay tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place a block and fix it
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Place the tiles in one row, tile 0 at the west
set x $tile_x
foreach tile $tiles {
  place_block $tile $x $tile_y R0
  set x [expr {$x + $tile_pitch}]
}

# Stack facing pairs down a column from a given top edge
# The upper SRAM of each pair is R0, so its pins face down; the lower is MX.
proc place_pairs {banks x top} {
  set y $top
  foreach {upper lower} $banks {
    set y [expr {$y - $::sram_height}]
    place_block $upper $x $y R0
    set y [expr {$y - $::pin_channel - $::sram_height}]
    place_block $lower $x $y MX
    set y [expr {$y - $::back_gap}]
  }
  return $y
}

# Place the SRAM columns
# Six data banks fill the column beside the crossbar strip from the north edge,
# level with the tiles' load-store pins. The far column holds the last two data
# banks at its north end and the context banks below them, nearer the south end of
# tile 0's west edge, where the loader's configuration chain enters. Both columns
# stack from the same top, so the far column's pin channels line up with the near
# column's and its nets run straight east. With the context pairs at the bottom of
# the die instead, their nets climbed the 20 um gap between the columns and
# detoured the clock leaves there by up to six times their length.
# Width over the least goes to the crossbar strip.
# With three columns, the two nearest tile 0 hold the data banks and the far one
# the context banks, which only the loader reads.
set far_x $margin_x
set near_x [expr {$far_x + ($columns - 1) * $column_pitch}]
set stack_top [expr {floor(($core_top - $halo) / $track_y) * $track_y}]
set gap_columns {}
for {set column 0} {$column < $columns - 1} {incr column} {
  lappend gap_columns [expr {$far_x + $column * $column_pitch}]
}
if {$outline eq "16k"} {
  # Place the two-page top's columns of seven
  # Each column holds three facing pairs and a single SRAM below them, whose pins
  # face a channel of about 57 um along the core's south edge. Bank b of page 0
  # and bank b of page 1 form one pair, page 0 above, so port b's address, data
  # and enables reach both SRAMs in one channel. The crossbar strip stands
  # between the middle and east columns, within one column of every data pair,
  # and the east column stands 60 um from tile 0, where rows hold the ties and
  # repeaters of tile 0's west pins. The east and middle columns hold six data
  # pairs, the west column the last two above the context pair. The context
  # singles take the west and middle columns' bottom slots, so the rows south of
  # the east column stay open beside the stream, clock and reset pins.
  set page_pairs {}
  foreach page0 $data_banks page1 $page1_banks {
    lappend page_pairs $page0 $page1
  }
  set east_x [expr {$tile_x - ceil($column_gap / $site_width) * $site_width - $sram_width}]
  set middle_x [expr {$far_x + $column_pitch}]
  place_pairs [lrange $page_pairs 0 5] $east_x $stack_top
  set single_y [expr {[place_pairs [lrange $page_pairs 6 11] $middle_x $stack_top] - $sram_height}]
  place_block [lindex $context_banks 3] $middle_x $single_y R0
  place_pairs [concat [lrange $page_pairs 12 15] [lrange $context_banks 0 1]] $far_x $stack_top
  place_block [lindex $context_banks 2] $far_x $single_y R0
  set gap_columns [list $far_x]
  set strip_west [expr {$middle_x + $sram_width}]
  set strip_east $east_x
  puts [format "single SRAMs from y %.2f um, %.2f um of channel below them" $single_y [expr {$single_y - $margin_y}]]
  if {$single_y - $margin_y < 2 * $halo + 4 * $row_height} {
    error "the single SRAMs leave less than four rows below them"
  }
} elseif {$columns == 2} {
  place_pairs [lrange $data_banks 0 5] $near_x $stack_top
  place_pairs [concat [lrange $data_banks 6 7] $context_banks] $far_x $stack_top
} else {
  place_pairs [lrange $data_banks 0 3] $near_x $stack_top
  place_pairs [lrange $data_banks 4 7] [expr {$far_x + $column_pitch}] $stack_top
  place_pairs $context_banks $far_x $stack_top
}
if {$outline ne "16k"} {
  set strip_west [expr {$near_x + $sram_width}]
  set strip_east $tile_x
}
puts [format "crossbar strip %.2f um wide" [expr {$strip_east - $strip_west - 2 * $halo}]]

# Keep rows clear of the blocks and of the gaps between the columns
cut_rows -halo_width_x $halo -halo_width_y $halo
set gap_rows 0
foreach column_x $gap_columns {
  set gap_west [dbu [expr {$column_x + $sram_width}]]
  set gap_east [dbu [expr {$column_x + $column_pitch}]]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_west && [$box xMax] <= $gap_east} {
      odb::dbRow_destroy $row
      incr gap_rows
    }
  }
}
puts "$gap_rows rows removed between the SRAM columns"

# Tie a list of inputs from new tie cells at x and y
# Released top: one tie takes every input. The low-profile top keeps each tie within the
# fanout limit of 8, in groups of neighbouring pins, since repair otherwise copied the tie
# and put the copy, with a chain of inverters, as far as the rows east of tile 5. An empty
# y puts each tie level with its pins.
proc tie_inputs {name master_name iterms x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {[env_or TOP_WINDOW_TIES 0]} {
    set sorted {}
    foreach iterm $iterms {
      lappend sorted [list [[$iterm getBBox] yMin] $iterm]
    }
    set iterms [lmap entry [lsort -integer -index 0 $sorted] {lindex $entry 1}]
    set groups {}
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      lappend groups ${name}_[expr {$first / 8}] [lrange $iterms $first [expr {$first + 7}]]
    }
  } else {
    set groups [list $name $iterms]
  }
  set ties {}
  foreach {tie_name group} $groups {
    set tie [odb::dbInst_create $::block $master $tie_name]
    set tie_net [odb::dbNet_create $::block ${tie_name}_net]
    foreach tie_pin [$tie getITerms] {
      if {[$tie_pin isOutputSignal]} {
        $tie_pin connect $tie_net
      }
    }
    set pin_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $tie_net
      incr pin_y [[$iterm getBBox] yMin]
    }
    if {$y eq ""} {
      $tie setLocation $x [expr {$pin_y / [llength $group]}]
    } else {
      $tie setLocation $x $y
    }
    $tie setPlacementStatus PLACED
    lappend ties $tie
  }
  return $ties
}

# Keep each tile's reset synchronizer in the strip below it
# Its flops and the test bypass that drives the tile's reset pin stay within
# 40 um of that pin, so the release reaches the tile early in the cycle.
set sync_reach 40.0
set core_bottom [[$block getCoreArea] yMin]
set windows {}
foreach tile $tiles {
  regexp {u_tile_(\d+)$} [$tile getName] -> index
  set reset_pin [$tile findITerm rst_n]
  set pin_box [$reset_pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set members {}
  foreach inst [$block getInsts] {
    if {[string match "u_rst_sync_tile_${index}.*" [$inst getName]]} {
      lappend members $inst
    }
  }
  foreach iterm [[$reset_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend members [$iterm getInst]
    }
  }
  if {[llength $members] < 3} {
    error "tile $index: reset synchronizer not found"
  }

  # Give the tile's tied west inputs a tie cell of their own in the window
  # Synthesis drives every constant of the top from one tie cell. The west inputs of
  # tiles 1 to 5 stand in channels without rows, so their tie sits in the window
  # below, where repair can buffer the wire up the channel. Tile 0 has rows beside it.
  # The low-profile top also ties its synchronizer's data input there: on the shared
  # tie, which also holds the FIFO flops' reset pins, repair ran a buffer chain along
  # the whole strip and into the rows east of tile 5.
  set tied_inputs {}
  foreach iterm [$tile getITerms] {
    if {$index == 0 || ![$iterm isInputSignal] || [[$iterm getBBox] xMax] > $pin_x} { continue }
    lappend tied_inputs west $iterm
  }
  if {[env_or TOP_WINDOW_TIES 0]} {
    foreach inst $members {
      if {[string match "u_rst_sync_tile_${index}.*" [$inst getName]]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            lappend tied_inputs sync $iterm
          }
        }
      }
    }
  }
  set tied {}
  foreach {use iterm} $tied_inputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
        dict lappend tied ${use}_[$master getName] $iterm
      }
    }
  }
  dict for {key iterms} $tied {
    regexp {^[a-z]+_(.*)$} $key -> master_name
    foreach tie [tie_inputs tie_${index}_$key $master_name $iterms $pin_x [expr {$core_bottom + [dbu $row_height]}]] {
      lappend members $tie
    }
    puts "tile $index: [llength $iterms] inputs tied by $master_name in the window below"
  }
  set region [odb::dbRegion_create $block reset_sync_$index]
  odb::dbBox_create $region [expr {$pin_x - [dbu $sync_reach]}] $core_bottom \
    [expr {$pin_x + [dbu $sync_reach]}] [[$tile getBBox] yMin]
  foreach inst $members {
    $region addInst $inst
  }
  lappend windows [expr {$pin_x - [dbu $sync_reach]}] [expr {$pin_x + [dbu $sync_reach]}]
  puts "tile $index: [llength $members] reset synchronizer cells kept below its reset pin"
}

# Give tile 5's tied east inputs a tie cell of their own in the rows east of it
# On the shared tie the placer put that cell among those inputs, and repair ran a chain of
# inverters along the strip to its other loads in the west region.
if {[env_or TOP_WINDOW_TIES 0]} {
  set last_tile [lindex $tiles end]
  set tile_east [[$last_tile getBBox] xMax]
  set east_inputs {}
  foreach iterm [$last_tile getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getBBox] xMax] < $tile_east} { continue }
    foreach driver [$net getITerms] {
      set master [[$driver getInst] getMaster]
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
        dict lappend east_inputs [$master getName] $iterm
      }
    }
  }
  dict for {master_name iterms} $east_inputs {
    set ties [tie_inputs tie_east_$master_name $master_name $iterms [expr {$tile_east + [dbu $halo]}] {}]
    puts "tile [expr {[llength $tiles] - 1}]: [llength $iterms] east inputs tied by [llength $ties] $master_name in the rows east of it"
  }
}

# Keep the top's own logic out of the rest of the strip
# Left open, the strip's rows draw FIFO and configuration cells millimetres east of
# their neighbours, and their wires then fill the strip that the trunk needs. The
# blockages are soft, so that the clock tree and repair may still put buffers there.
set strip_top [[[lindex $tiles 0] getBBox] yMin]
set blocked_from [[[lindex $tiles 0] getBBox] xMin]
foreach {window_low window_high} [concat $windows [list [[[lindex $tiles end] getBBox] xMax] 0]] {
  if {$window_low > $blocked_from} {
    set blockage [odb::dbBlockage_create $block $blocked_from $core_bottom $window_low $strip_top]
    $blockage setSoft
  }
  set blocked_from $window_high
}
puts "strip below the tiles kept for buffers but for [llength $tiles] windows of [expr {2 * $sync_reach}] um"

# Keep the links between neighbouring tiles as bare wires
# Each crosses its channel straight, within 1.5 channel widths. A repair buffer
# on one would find rows only in the strip below and take the wire there and back.
set tile_links 0
foreach tile $tiles {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] > 0} { continue }
    set tile_loads 0
    foreach load [$net getITerms] {
      if {[[[$load getInst] getMaster] getName] ne $tile_design} {
        set tile_loads -1
        break
      }
      incr tile_loads
    }
    if {$tile_loads >= 2} {
      $net setDoNotTouch 1
      incr tile_links
    }
  }
}
puts "$tile_links links between tiles kept as bare wires"

# Keep Metal1 to Metal5 for signals
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

write_db $results_dir/1_floorplan.odb
stage_done floorplan $start
