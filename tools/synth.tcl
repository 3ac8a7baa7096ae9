# Synthesis with gatesyn

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "synth.tcl: $name is not set"
}

set top [setting SYNTH_TOP]
set reports [setting SYNTH_REPORTS]
file mkdir $reports

set_thread_count [setting THREADS 4]

# Libraries
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
foreach lef [setting SYNTH_LEFS] { read_lef $lef }
set_dont_use [setting SYNTH_DONT_USE]

# Sources
# A flow-side text replaces the RTL module of the same name, and the RTL files
# give every other module.
set overrides [setting SYNTH_OVERRIDES none]
if {$overrides ne "none"} {
  set library {}
  foreach file [setting SYNTH_FILES] { lappend library -library_file $file }
  read_rtl -top $top {*}$library $overrides
} else {
  read_rtl -top $top [setting SYNTH_FILES]
}

# Registers as the RTL names them, for sign-off's register matching
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -stages [setting SYNTH_STAGES]

report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 10 > $reports/paths.txt
write_netlist [setting SYNTH_NETLIST]
