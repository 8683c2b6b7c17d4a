# Core clock skew across the tiles

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]

set clock_name clk
set total_limit 0.5
set total_budget 0.3
set adjacent_budget 0.1
set failures 0

proc judge {item value limit detail} {
  if {$value <= $limit} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::failures
  }
  puts [format "%s %s: %.3f ns (limit %.3f ns) %s" $verdict $item $value $limit $detail]
}

# Collect the arrival at each register
# The arrival is taken midway between the early and the late one, so the 5% derates do not count
# as skew. Latches and clock gates are no sinks of the tree and are left out.
set clock [get_clocks -quiet $clock_name]
if {![llength $clock]} {
  give_up skew "no clock $clock_name"
}
set pins [all_registers -rise_clock $clock -edge_triggered -clock_pins]
puts "[llength $pins] rising-edge register clock pins on $clock_name"
set groups [list top]
for {set index 0} {$index < $tile_count} {incr index} {
  lappend groups u_tile_$index
}
foreach group $groups {
  set arrivals($group) {}
}
set missing 0
foreach pin $pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e20} {
    incr missing
    continue
  }
  if {![regexp {^(u_tile_\d+)/} [get_full_name $pin] -> group]} {
    set group top
  }
  lappend arrivals($group) [expr {($early + $late) / 2.0}]
}
if {$missing > 0} {
  give_up skew "$missing register clock pins have no clock arrival"
}

# Summarize each level
set all {}
foreach group $groups {
  set values $arrivals($group)
  if {![llength $values]} {
    give_up skew "no register of $clock_name in $group"
  }
  set mean($group) [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low($group) [tcl::mathfunc::min {*}$values]
  set high($group) [tcl::mathfunc::max {*}$values]
  puts [format "  %-9s %6d registers, arrival mean %.3f ns, min %.3f ns, max %.3f ns, spread %.3f ns" \
    $group [llength $values] $mean($group) $low($group) $high($group) [expr {$high($group) - $low($group)}]]
  lappend all {*}$values
}

# Judge the spread and each adjacent pair
set lowest [tcl::mathfunc::min {*}$all]
set highest [tcl::mathfunc::max {*}$all]
# The specification limits the spread to 0.5 ns, and the timing plan's split of the neighbor
# path assumes 0.3 ns over all registers and 0.1 ns between adjacent tiles' means.
judge skew_total_$corner [expr {$highest - $lowest}] $total_limit \
  [format "over %d registers (min %.3f ns, max %.3f ns)" [llength $all] $lowest $highest]
judge skew_total_budget_$corner [expr {$highest - $lowest}] $total_budget "the timing plan's budget"
for {set index 0} {$index < $tile_count - 1} {incr index} {
  set west u_tile_$index
  set east u_tile_[expr {$index + 1}]
  set difference [expr {abs($mean($east) - $mean($west))}]
  judge skew_${west}_${east}_$corner $difference $adjacent_budget \
    [format "difference of means (%.3f ns, %.3f ns)" $mean($west) $mean($east)]
}

if {$failures > 0} {
  puts "clock skew at the $corner corner ($corner_rc($corner) RC): $failures items fail"
  exit 1
}
puts "clock skew at the $corner corner ($corner_rc($corner) RC): every item passes"
