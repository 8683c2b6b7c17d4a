# Picture of the metal-only ECO's region

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [split [string trim $::env(PICTURE_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# Mark the used spare cells and the rerouted nets
set cells {}
set nets {}
set channel [open $::env(PICTURE_PATCH)]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^eco_use_spare \{(\S+)\}} $line -> name]} {
    lappend cells $name
  }
}
close $channel
set channel [open $::env(PICTURE_ROUTES)]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend nets [lindex $line 0]
  }
}
close $channel
foreach name $cells {
  select -type Inst -name $name -highlight 0
}
foreach name $nets {
  select -type Net -name $name -highlight 1
}
puts "picture: [llength $cells] spare cells and [llength $nets] rerouted nets marked"

# Draw the box around them
set dbu [$block getDbUnitsPerMicron]
set x1 1e12
set y1 1e12
set x2 -1e12
set y2 -1e12
foreach name $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set margin [expr {20 * $dbu}]
set area [list [expr {($x1 - $margin) / double($dbu)}] [expr {($y1 - $margin) / double($dbu)}] \
  [expr {($x2 + $margin) / double($dbu)}] [expr {($y2 + $margin) / double($dbu)}]]
# Dim the other wires, so that the marked ones stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal1" visible true
save_image -width 1600 -area $area $::env(PICTURE_PNG)
puts "picture: wrote $::env(PICTURE_PNG) of $area um"
