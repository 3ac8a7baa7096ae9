# Open a stage

proc hook {name} {
  foreach folder $::env(HOOKS) {
    set file [file join $folder $name.tcl]
    if {[file exists $file]} { source $file }
  }
}

proc setting {name} {
  if {![info exists ::env($name)]} { error "flow setting $name is not set" }
  return $::env($name)
}

set_thread_count [setting THREADS]

# Read the kit and the design
if {[string match *.odb [setting STAGE_IN]]} {
  foreach lib [setting LIBS] { read_liberty $lib }
  read_db [setting STAGE_IN]
} else {
  foreach lef [setting LEFS] { read_lef $lef }
  foreach lib [setting LIBS] { read_liberty $lib }
  read_verilog [setting STAGE_IN]
  link_design [setting TOP]
}

read_sdc [setting SDC]
source [setting KIT]/setRC.tcl
# Bar the cells that the flow keeps out. A pattern that finds nothing in the
# kit, such as the SLVT one, is passed over, so that the check for queries
# that match nothing stays quiet.
foreach pattern [setting DONT_USE] {
  set cells [get_lib_cells -quiet */$pattern]
  if {[llength $cells]} { set_dont_use $cells }
}

hook open
