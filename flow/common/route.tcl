# Detailed routing

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/corners.tcl

set reports [setting REPORTS]
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]
read_guides [file rootname [setting STAGE_IN]].guide

# Route on the signal layers only, so that nothing reaches above the top
# layer that the level above leaves to the block. The hook may add options
# of the router's own.
set ::route_options {}
hook route_options
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer [setting ROUTE_BOTTOM] \
  -top_routing_layer [setting ROUTE_TOP] -verbose 1 {*}$::route_options

# Stop on markers that the router left
set channel [open $reports/route_drc.rpt]
set markers [regexp -all {violation type} [read $channel]]
close $channel
if {$markers} { error "route: $markers markers left, see $reports/route_drc.rpt" }
puts "route: no markers left"

hook route

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
