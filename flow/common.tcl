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

# Read constraints and wire values for timing
proc read_timing {sdc_file} {
  read_sdc $sdc_file
  source $::platform_dir/setRC.tcl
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
