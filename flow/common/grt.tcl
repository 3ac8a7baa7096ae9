# Global routing and repair on its wires

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/timing.tcl

set reports [setting REPORTS]
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]

# Estimate from the extraction rules
# Without them the estimates on global routes put the top's registers 76 ps
# later at the fast corner than extraction did, and the slices' clock pins
# 29 ps later, and hold repair then buffered paths that met.
set_extraction_rules_file [setting EXTRACTION_RULES]

# Route
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]
global_route -congestion_report_file $reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt_start

# Repair on the global routes
global_route -start_incremental
repair_limits
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
repair_hold [setting HOLD_MARGIN]
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion.rpt

hook grt

estimate_parasitics -global_routing
report_stage grt

write_guides [file rootname [setting STAGE_OUT]].guide
write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
