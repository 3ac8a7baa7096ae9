# Timing repair on the routed design

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/timing.tcl

set reports [setting REPORTS]
set block [ord::get_db_block]
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]

# Time the routed wires at both corners
set spef [file rootname [setting STAGE_OUT]].spef
extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
write_spef $spef
foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }

# Read the constraints again on the extracted wires, as sign-off does, so
# that the port budgets take their reference register from these arrivals
read_sdc [setting SDC]
report_stage eco_start

proc worst_slack {side} {
  with_output_to_variable text { report_worst_slack -$side -digits 3 }
  if {![regexp {worst slack (?:min |max )?(-?[0-9.]+)} $text -> slack]} { error "eco: no $side slack in '$text'" }
  return $slack
}
proc worst_hold {} { worst_slack min }

# Let the level change cells on the extracted wires first. The hook lists
# the nets whose wires must be routed again in ::eco_nets.
global_route -start_incremental
set ::eco_nets {}
hook eco_start

# Repair only where routing left setup or hold misses or slews over their
# limits. The estimate of the clock tree at global route differs from the
# extracted wires by some picoseconds at the leaves, mostly near the ports,
# and a detour of the router can cost a long path more than its margin.
set worst [worst_hold]
set worst_setup [worst_slack max]
set slews [slew_violations]
if {$worst >= 0 && $worst_setup >= [setting ECO_SETUP_MARGIN] && $slews == 0 && ![llength $::eco_nets]} {
  puts "eco: setup and hold met (worst $worst_setup and $worst ps) and no slew over its limit on the routed wires, nothing to repair"
  global_route -end_incremental
} else {
  puts "eco: worst setup slack $worst_setup ps, worst hold slack $worst ps and $slews pins over their slew limit on the routed wires, repairing"

  # Note every cell's place, so that moved and new cells are found after
  set before [dict create]
  foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getLocation] }

  repair_limits
  if {$worst_setup < [setting ECO_SETUP_MARGIN]} { repair_timing -setup -setup_margin [setting ECO_SETUP_MARGIN] }
  repair_hold [setting ECO_HOLD_MARGIN]
  detailed_placement
  check_placement

  # Take the wires off every net of a new or moved cell
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  foreach name $::eco_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set nets $name $net }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "eco: [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  set ::route_options {}
  hook route_options
  detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer [setting ROUTE_BOTTOM] \
    -top_routing_layer [setting ROUTE_TOP] -verbose 1 {*}$::route_options
  set channel [open $reports/eco_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
  if {$markers} { error "eco: $markers markers left, see $reports/eco_drc.rpt" }

  # Time the result
  extract_parasitics -ext_model_file [setting EXTRACTION_RULES]
  write_spef $spef
  foreach scene [sta::scenes] { read_spef -corner [$scene name] $spef }
  puts "eco: worst setup slack [worst_slack max] ps, worst hold slack [worst_hold] ps and [slew_violations] pins over their slew limit after the repair"
}
report_stage eco

hook eco

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
