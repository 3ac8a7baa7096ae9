# Final database and its timing

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/timing.tcl

set reports [setting REPORTS]
check_placement

# Write the database before extraction, which drops the router's patches
set stem [file rootname [setting STAGE_OUT]]
write_db [setting STAGE_OUT]
write_def $stem.def
write_verilog -remove_cells [setting NETLIST_DROP] $stem.v

# Time the extracted layout
# The kit has one set of RC rules, and each corner reads the parasitics
# on its own, since one read serves only the first.
extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
write_spef $stem.spef
foreach scene [sta::scenes] { read_spef -corner [$scene name] $stem.spef }

# Read the constraints again on the extracted wires, as sign-off does, so
# that the port budgets take their reference register from these arrivals
read_sdc [setting SDC]
report_stage final
report_clock_skew -digits 1 > $reports/final_skew.txt
report_clock_latency -digits 1 > $reports/final_latency.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
