# Corner extraction of a routed level

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Stop the run with a failure line
proc give_up {message} {
  puts "FAIL extraction: $message"
  exit 2
}

# Pick the corner
# The kit has one set of rules, so a corner keeps its resistance and scales every capacitance,
# to ground and between nets, by 12% either way, as sign-off does.
array set cap_factor {
  slow 1.12
  typ 1.0
  fast 0.88
}
set corner [setting EXTRACT_CORNER typ]
if {![info exists cap_factor($corner)]} {
  give_up "unknown corner $corner (slow, typ or fast)"
}

# Check the inputs
set def_file [setting EXTRACT_DEF ""]
set spef_file [setting EXTRACT_SPEF ""]
if {$def_file eq "" || $spef_file eq ""} {
  give_up "EXTRACT_DEF and EXTRACT_SPEF must be set"
}
set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set rules_file $platform_dir/rcx_patterns.rules
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  {*}[setting EXTRACT_LEFS ""]]
foreach input [list {*}$lefs $def_file $rules_file] {
  if {![file readable $input]} {
    give_up "missing $input"
  }
}
set start [clock seconds]
puts "extraction: corner $corner, capacitance x$cap_factor($corner), from $def_file"

# Read the layout
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# Extract and scale
# The rules hold one model, which is named as the process corner.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules_file
if {$cap_factor($corner) != 1.0} {
  adjust_rc -res_factor 1.0 -cc_factor $cap_factor($corner) -gndc_factor $cap_factor($corner)
}

# Write the corner's SPEF
file mkdir [file dirname $spef_file]
write_spef $spef_file.next
file rename -force $spef_file.next $spef_file
puts "extraction: wrote $spef_file for [[ord::get_db_block] getName] in [expr {[clock seconds] - $start}] s"
