# Layout stage set-up

set flow_dir [file normalize [file dirname [info script]]]
set repo_dir [file dirname $flow_dir]

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [env_or SRAM_DIR $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram]
set sram_cell RM_IHPSG13_1P_256x32_c2_bm_bist
set site CoreSite
set row_height 3.78
set site_width 0.48
set track_x 0.48
set track_y 0.42

set_thread_count [env_or NUM_CORES 8]

# Read technology, cells and extra views at the slow corner
proc read_views {{extra_lefs {}} {extra_libs {}}} {
  read_lef $::platform_dir/lef/sg13g2_tech.lef
  read_lef $::platform_dir/lef/sg13g2_stdcell.lef
  foreach lef $extra_lefs {
    read_lef $lef
  }
  read_liberty $::platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach lib $extra_libs {
    read_liberty $lib
  }
}

# Read the cut resistances of the technology LEF
proc lef_cut_resistances {} {
  set channel [open $::platform_dir/lef/sg13g2_tech.lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set values {}
  set layer ""
  foreach line $lines {
    set line [string trim $line]
    if {[string match "#*" $line]} { continue }
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      lappend values $layer $ohms
    }
  }
  if {[llength $values] == 0} {
    error "no cut resistance found in the technology LEF"
  }
  return $values
}

# Read constraints and wire values for timing
# The platform's wire values give each via a tenth of the technology LEF's resistance.
# Sign-off extracts with the LEF's, so the vias get those back for estimates and extraction.
proc read_timing {sdc_file} {
  read_sdc $sdc_file
  source $::platform_dir/setRC.tcl
  foreach {layer ohms} [lef_cut_resistances] {
    if {[[ord::get_db_tech] findLayer $layer] ne "NULL"} {
      set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
  }
  set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
}

# Pick the netlist's SDC, preferring a functional-mode file
proc find_sdc {design} {
  set sdc [env_or SDC_FILE ""]
  if {$sdc ne ""} {
    return $sdc
  }
  foreach pattern [list $design.sdc ${design}_func.sdc ${design}*func*.sdc] {
    set matches [lsort [glob -nocomplain $::repo_dir/constraints/$pattern]]
    if {[llength $matches] > 0} {
      return [lindex $matches 0]
    }
  }
  error "no SDC for $design under $::repo_dir/constraints"
}

# Report the run time of a stage
proc stage_done {name start} {
  puts [format "%s done after %d s" $name [expr {[clock seconds] - $start}]]
}
