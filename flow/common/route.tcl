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
proc route_all {report} {
  detailed_route -output_drc $report -bottom_routing_layer [setting ROUTE_BOTTOM] \
    -top_routing_layer [setting ROUTE_TOP] -verbose 1 {*}$::route_options
  set channel [open $report]
  set text [read $channel]
  close $channel
  return $text
}
set text [route_all $reports/route_drc.rpt]

# Route the nets of the markers again
# Markers stay where two nets reach neighbouring SRAM pins in a fixed order.
# With the wires of the marked nets taken off, the router takes those pins
# again with the rest of the layout in place. With the SRAM clock and
# control pins at the south end of the pin edge, the slice took three rounds.
# Where the same markers come back, the nets of the macro pins around them
# go too, in a window that widens by a micron each round: at 1.052 ns the
# slice kept 18 to 20 markers on the marked nets alone.
proc marker_nets {text window} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
  set nets {}
  foreach name $names { lappend nets [string range $name 4 end] }
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  foreach {all x0 y0 x1 y1} $boxes {
    set left [expr {round(($x0 - $window) * $dbu)}]
    set bottom [expr {round(($y0 - $window) * $dbu)}]
    set right [expr {round(($x1 + $window) * $dbu)}]
    set top [expr {round(($y1 + $window) * $dbu)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} continue
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        if {[$box xMax] < $left || [$box xMin] > $right || [$box yMax] < $bottom || [$box yMin] > $top} continue
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

for {set round 1} {$round <= 6 && [regexp {violation type} $text]} {incr round} {
  set window [expr {$round - 1}]
  set names [marker_nets $text $window]
  puts "route: [regexp -all {violation type} $text] markers, routing [llength $names] nets again (window $window um)"
  global_route -start_incremental
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  set text [route_all $reports/route_drc.rpt]
}

# Stop on markers that the router left
set markers [regexp -all {violation type} $text]
if {$markers} { error "route: $markers markers left, see $reports/route_drc.rpt" }
puts "route: no markers left"

hook route

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
