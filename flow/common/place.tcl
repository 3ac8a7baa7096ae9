# Global placement

source $::env(FLOW_COMMON)/open.tcl

set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell [setting PORT_BUFFER]

# Place
hook global_placement
global_placement -timing_driven -density [setting PLACE_DENSITY]

# Stitch the scan chains on the placed flops
source $::env(FLOW_COMMON)/scan_stitch.tcl

# Repair and legalize
# The scan enable and test ports sit under case analysis in the functional
# mode, so they are named to get their buffer trees too.
estimate_parasitics -placement
set ::repair_options {}
hook repair_options
repair_design {*}$::repair_options
detailed_placement
check_placement -verbose

hook place

# Timing at the slow corner
set reports [setting REPORTS]
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $reports/place_wns.txt
report_tns -max -digits 1 > $reports/place_tns.txt
report_checks -path_delay max -group_path_count 10 -format summary -digits 1 > $reports/place_worst.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/place_paths.txt
report_design_area > $reports/place_area.txt
foreach file {place_wns place_tns place_worst place_area} {
  set channel [open $reports/$file.txt]
  puts -nonewline [read $channel]
  close $channel
}

source $::env(FLOW_COMMON)/checks.tcl

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
write_verilog -remove_cells [setting NETLIST_DROP] [file rootname [setting STAGE_OUT]].v
