# Layout picture from a DEF

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach lef [split [string trim [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

# Draw the die, or the area asked for
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
if {[info exists ::env(PICTURE_AREA)]} {
  save_image -width $width -area $::env(PICTURE_AREA) $::env(PICTURE_PNG)
} else {
  save_image -width $width $::env(PICTURE_PNG)
}
