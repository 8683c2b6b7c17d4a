# Scan flop swap

# Replace every flop by its scan twin and tie its scan enable to the port
# The twin has two more pins, so the master cannot simply be swapped in place.
# Each flop is rebuilt under its own name with its nets, place and region, and
# SCD stays open until the chains are stitched.
proc scan_swap {{scan_enable scan_en}} {
  set start [clock seconds]
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Find the scan enable net, making one for an unread port
  set enable_port [$block findBTerm $scan_enable]
  if {$enable_port eq "NULL"} {
    error "scan_swap: no port $scan_enable"
  }
  set enable_net [$enable_port getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
  }

  # Pair each flop master with its twin
  set twin_of [dict create]
  set unswapped [dict create]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $twin_of $name] || [dict exists $unswapped $name]} { continue }
    if {[regexp {^sg13g2_(df.*)$} $name -> base]} {
      set twin [$db findMaster sg13g2_s$base]
      if {$twin ne "NULL"} {
        dict set twin_of $name $twin
        continue
      }
    }
    if {[regexp {^sg13g2_(df|dl|sdf)} $name]} {
      dict set unswapped $name 0
    }
  }

  # Rebuild each flop on its twin
  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[dict exists $unswapped $master_name]} {
      dict incr unswapped $master_name
      continue
    }
    if {![dict exists $twin_of $master_name]} { continue }
    set twin [dict get $twin_of $master_name]
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set region [$inst getRegion]
    set group [$inst getGroup]
    set dont_touch [$inst isDoNotTouch]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      set iterm [$scan_inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scan_swap: $master_name pin $pin has no counterpart on [$twin getName]"
      }
      $iterm connect $net
    }
    [$scan_inst findITerm SCE] connect $enable_net
    $scan_inst setOrient $orient
    $scan_inst setLocation [lindex $location 0] [lindex $location 1]
    if {$status ne "NONE"} {
      $scan_inst setPlacementStatus $status
    }
    if {$region ne "NULL"} {
      $region addInst $scan_inst
    }
    if {$group ne "NULL"} {
      $group addInst $scan_inst
    }
    if {$dont_touch} {
      $scan_inst setDoNotTouch 1
    }
    incr swapped
  }

  # Report what stays without scan
  puts "scan_swap: $swapped flops swapped to their scan twins, SCE on $scan_enable"
  dict for {name count} $unswapped {
    if {$count == 0} { continue }
    if {[string match sg13g2_sdf* $name]} {
      puts "scan_swap: warning: $count instances of $name were scan flops already and are left as they are"
    } else {
      puts "scan_swap: warning: $count instances of $name have no scan twin"
    }
  }
  puts [format "scan_swap: done after %d s" [expr {[clock seconds] - $start}]]
  return $swapped
}

# Open every clock gate in shift
# Synthesis ties the test enable of the gates that it infers low. Each of them is
# moved onto the scan enable, so that the registers behind it shift, and a tie cell
# left driving nothing is removed. The RTL's own gates keep their test enable.
proc scan_open_clock_gates {{scan_enable scan_en} {gate_master sg13g2_slgcp_1}} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  if {$enable_net eq "NULL"} {
    error "scan_open_clock_gates: port $scan_enable has no net"
  }
  set opened 0
  set kept 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $gate_master} { continue }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    set driver_master ""
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver_master [[[$iterm getInst] getMaster] getName]
        }
      }
    }
    if {$net ne "NULL" && $driver_master ne "sg13g2_tielo"} {
      incr kept
      continue
    }
    $test_enable disconnect
    $test_enable connect $enable_net
    incr opened
    if {$net eq "NULL"} { continue }
    set loads 0
    set tie ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
  puts "scan_open_clock_gates: $opened inferred gates opened by $scan_enable, $kept gates of the RTL left as they are"
  return $opened
}
