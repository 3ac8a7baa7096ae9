# Timing repair after the clock tree

# The port budgets count from the mean clock arrival at the registers
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/timing.tcl

set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement
report_stage cts

# Repair limits, then setup at the slow corner and hold at both
repair_limits
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_hold [setting HOLD_MARGIN]
detailed_placement
check_placement

hook repair

estimate_parasitics -placement
report_stage repair

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
