# Band track use at global route

source $::env(FLOW_COMMON)/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# Route
set_routing_layers -signal [setting SIGNAL_LAYERS] -clock [setting CLOCK_LAYERS]
set_global_routing_layer_adjustment [setting SIGNAL_LAYERS] [setting ROUTE_ADJUSTMENT]
set reports [setting REPORTS]
global_route -congestion_report_file $reports/band_congestion.rpt -verbose

# Find the band between the slice rows
set band_bottom ""
set band_top ""
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    if {$band_bottom eq "" || [$box yMax] > $band_bottom} { set band_bottom [$box yMax] }
  } else {
    if {$band_top eq "" || [$box yMin] < $band_top} { set band_top [$box yMin] }
  }
  dict set spans [$box xMin] [$box xMax]
}

# Cuts through the middle of each column and of each channel between them
set cuts {}
set previous ""
foreach left [lsort -integer [dict keys $spans]] {
  set right [dict get $spans $left]
  if {$previous ne ""} { dict set cuts [format "channel at %.1f" [um [expr {($previous + $left) / 2}]]] [expr {($previous + $left) / 2}] }
  dict set cuts [format "column at %.1f" [um [expr {($left + $right) / 2}]]] [expr {($left + $right) / 2}]
  set previous $right
}
puts [format "band: %.3f to %.3f um" [um $band_bottom] [um $band_top]]

# Tracks of each horizontal layer inside the band
proc band_tracks {layer} {
  set count 0
  foreach y [[$::block findTrackGrid $layer] getGridY] {
    if {$y > $::band_bottom && $y < $::band_top} { incr count }
  }
  return $count
}

# Sum the global router's use and capacity over the band's gcells at a cut
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
proc column_index {x} {
  set index -1
  foreach edge $::grid_x { if {$edge <= $x} { incr index } }
  return $index
}
set band_rows {}
for {set row 0} {$row < [llength $grid_y]} {incr row} {
  set y [lindex $grid_y $row]
  set next [expr {$row + 1 < [llength $grid_y] ? [lindex $grid_y $row+1] : [[$block getDieArea] yMax]}]
  if {$y >= $band_bottom && $next <= $band_top} { lappend band_rows $row }
}

# Horizontal signal layers, of which BAND_LAYERS carry the band's buses
set layers {}
lassign [split [setting SIGNAL_LAYERS] -] lowest highest
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
      && [$layer getRoutingLevel] >= [[$tech findLayer $lowest] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer $highest] getRoutingLevel]} { lappend layers $layer }
}

# Count the nets whose guides cross each cut inside the band
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set seen {}
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set box [$guide getBox]
    if {[$box yMin] < $band_bottom || [$box yMax] > $band_top} continue
    dict for {label x} $cuts {
      if {[$box xMin] < $x && [$box xMax] > $x && "$label $layer" ni $seen} {
        lappend seen "$label $layer"
        dict incr crossing "$label $layer"
      }
    }
  }
}

# Wires in a gcell
# The router books the adjustment's share of each gcell's tracks as used, so
# that share is taken off its use to give the wires alone.
set adjustment [setting ROUTE_ADJUSTMENT]
proc wires {layer column row} {
  set capacity [$::grid getCapacity $layer $column $row]
  expr {[$::grid getUsage $layer $column $row] - ceil($::adjustment * $capacity - 1e-6)}
}

set lines [list [format "%-18s %-5s %6s %6s %8s %8s" cut layer nets tracks "% tracks" "% gcells"]]
set worst 0.0
dict for {label x} $cuts {
  set column [column_index $x]
  set total_nets 0
  set total_tracks 0
  foreach layer $layers {
    set used 0
    set capacity 0
    foreach row $band_rows {
      set used [expr {$used + [wires $layer $column $row]}]
      set capacity [expr {$capacity + [$grid getCapacity $layer $column $row]}]
    }
    set nets [expr {[dict exists $crossing "$label [$layer getName]"] ? [dict get $crossing "$label [$layer getName]"] : 0}]
    set tracks [band_tracks $layer]
    lappend lines [format "%-18s %-5s %6d %6d %7.1f%% %7.1f%%" $label [$layer getName] $nets $tracks \
      [expr {100.0 * $nets / $tracks}] [expr {100.0 * $used / max($capacity, 1)}]]
    if {[$layer getName] in [setting BAND_LAYERS]} {
      incr total_nets $nets
      incr total_tracks $tracks
    }
  }
  set share [expr {100.0 * $total_nets / $total_tracks}]
  if {$share > $worst} { set worst $share }
  lappend lines [format "%-18s %-5s %6d %6d %7.1f%%" $label [join [setting BAND_LAYERS] +] $total_nets $total_tracks $share]
}

# Overflow anywhere in the band, on every signal layer
# Wires past a gcell's tracks are an overflow. Use past the router's derated
# capacity, with tracks still free, is counted apart.
set signal_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= [[$tech findLayer $lowest] getRoutingLevel]
      && [$layer getRoutingLevel] <= [[$tech findLayer $highest] getRoutingLevel]} { lappend signal_layers $layer }
}
set overflow 0
set derated 0
for {set column 0} {$column < [llength $grid_x]} {incr column} {
  foreach row $band_rows {
    foreach layer $signal_layers {
      set capacity [$grid getCapacity $layer $column $row]
      set excess [expr {[wires $layer $column $row] - $capacity}]
      if {$excess > 0} { set overflow [expr {$overflow + int($excess)}] }
      set excess [expr {[$grid getUsage $layer $column $row] - $capacity}]
      if {$excess > 0} { set derated [expr {$derated + int($excess)}] }
    }
  }
}
set limit [expr {100.0 * [setting BAND_TRACK_SHARE]}]
lappend lines "" \
  "nets: signal nets whose route guides cross the cut on the layer inside the band" \
  "% tracks: those nets over the layer's tracks in the band" \
  "% gcells: the global router's wires over its gcell capacity along the cut" \
  "" \
  [format "band overflow on %s: %d tracks" [setting SIGNAL_LAYERS] $overflow] \
  [format "band use past the derated capacity (%.0f%% of the tracks), with tracks free: %d tracks" \
    [expr {100 * (1 - $adjustment)}] $derated] \
  [format "highest share of the %s tracks at a cut: %.1f%% (plan %.0f%%)" [join [setting BAND_LAYERS] +] $worst $limit]

set file [open $reports/band_tracks.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

hook band_route

write_db [setting STAGE_OUT]
if {$overflow > 0} { error "band: $overflow tracks of overflow in the band" }
if {$worst > $limit} { error [format "band: a cut takes %.1f%% of the %s tracks, over the plan's %.0f%%" $worst [join [setting BAND_LAYERS] +] $limit] }
