# Timing view of the routed block at one corner

# The corner comes from the name of the view, such as tcpnorm_slice_fast.lib
if {![regexp {_(slow|typical|fast)\.lib$} $::env(STAGE_OUT) -> corner]} { error "views: no corner in $::env(STAGE_OUT)" }
set ::env(LIBS) $::env([dict get {slow LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner])

# Leave out set_driving_cell, which the timing model would count into every
# arc from the port
set folder [file join [file dirname $::env(STAGE_OUT)] views]
file mkdir $folder
set source [open $::env(SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell\s}]
close $source
set ::env(SDC) [file join $folder [file rootname [file tail $::env(SDC)]]_view.sdc]
set channel [open $::env(SDC) w]
puts $channel [join $lines \n]
close $channel

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl

set spef [file join $folder $corner.spef]
extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
write_spef $spef
read_spef $spef

write_timing_model -library_name [setting TOP]_$corner -cell_name [setting TOP] [setting STAGE_OUT]
