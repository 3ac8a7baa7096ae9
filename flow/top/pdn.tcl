# Top power grid and pins

source $::env(FLOW_COMMON)/open.tcl

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and band straps
# The slices block M1 to M6, so the M5 and M6 straps end at their edges and
# stay in the band. M6 is kept sparse there because the band's horizontal
# wires run on M4 and M6.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.5

# Straps over the whole die
# M7 joins the slices' M6 pins and the band's M6 straps to M8, with a strap
# of each rail every 2.7 um, so that no point of a slice pin lies more than
# 1.35 um from one of its rail. The header wires cross the bottom row on M7 between
# them. M8 and M9 carry nothing else, so their straps take the 2 um width
# limit. M8 is as dense as the spacing rules allow. Each rail's M9 straps run
# in groups of three, 14.8 um wide, under its column of bump pads every
# 50 um, since the grid builder drops straps nearer than about 6 um.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.2 -pitch 6.4 -offset 1.0 -extend_to_boundary
for {set strap 0} {$strap < 3} {incr strap} {
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset [expr {6.0 + 6.4 * $strap}] \
    -extend_to_boundary
}

# Vias between the layers
# The cut pitches keep V6 and V8 arrays at the kit's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Slice supply pins
# SLICE_PDN_HALO keeps the band's M5 and M6 straps off a slice's side edges
# where a column edge falls just past the last M5 strap of a channel.
set slice_halo {0 0 0 0}
if {[info exists ::env(SLICE_PDN_HALO)]} { set slice_halo $::env(SLICE_PDN_HALO) }
define_pdn_grid -macro -name slices -cells [list [setting SLICE_CELL]] -voltage_domains CORE -halo $slice_halo
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check the grid
foreach net {VDD VSS} { check_power_grid -net $net -floorplanning }

# Pins
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set pin_layer [$tech findLayer [setting PIN_LAYER]]
set pin_width [um [$pin_layer getWidth]]
set pin_length [setting PIN_LENGTH]
set margin [setting DIE_MARGIN]
set die [$block getDieArea]
set die_right [um [$die xMax]]
set die_top [um [$die yMax]]

# Find the slice columns
set columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns [um [$box xMin]] $inst
  set slice_width [um [$box getDX]]
}
set column_lefts [lsort -real [dict keys $columns]]
set column_count [llength $column_lefts]
proc column_of {inst} {
  lsearch -exact -real $::column_lefts [um [[$inst getBBox] xMin]]
}

# Find the free tracks
# A header wire runs from its pin straight over the bottom row of slices on
# the pin layer, so no pin may sit on a track that a supply strap covers.
set clearance [expr {[um [$pin_layer getSpacing]] + 0.072}]
set blocked {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $pin_layer} continue
      lappend blocked [list [expr {[um [$wire xMin]] - $clearance}] [expr {[um [$wire xMax]] + $clearance}]]
    }
  }
}
set free_tracks {}
foreach x [[$block findTrackGrid $pin_layer] getGridX] {
  set x [um $x]
  if {$x < $margin || $x > $die_right - $margin} continue
  set open 1
  foreach span $blocked {
    if {$x + $pin_width / 2 > [lindex $span 0] && $x - $pin_width / 2 < [lindex $span 1]} { set open 0; break }
  }
  if {$open} { lappend free_tracks $x }
}
puts "pins: [llength $free_tracks] free [$pin_layer getName] tracks between the margins, [llength $blocked] straps avoided"

proc place_edge_pin {name x edge} {
  global pin_length pin_layer pin_width die_top
  set y [expr {$edge eq "bottom" ? $pin_length / 2 : $die_top - $pin_length / 2}]
  place_pin -pin_name $name -layer [$pin_layer getName] -location [list $x $y] -pin_size [list $pin_width $pin_length]
}

proc bus_bits {name} { llength [get_ports "$name\[*\]"] }

# Bottom edge in the header pipeline's bit order
set bottom [list hdr_in_valid]
for {set bit 0} {$bit < [bus_bits hdr_in_meta]} {incr bit} { lappend bottom "hdr_in_meta\[$bit\]" }
lappend bottom hdr_out_valid
for {set bit 0} {$bit < [bus_bits hdr_out_verdict]} {incr bit} { lappend bottom "hdr_out_verdict\[$bit\]" }
for {set lane 0} {$lane < [bus_bits hdr_in_data] / 8} {incr lane} {
  foreach bus {hdr_in_data hdr_out_data} {
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} { lappend bottom "$bus\[$bit\]" }
  }
}
set count [llength $bottom]
if {$count > [llength $free_tracks]} { error "pins: $count bottom pins for [llength $free_tracks] free tracks" }
set step [expr {double([llength $free_tracks] - 1) / ($count - 1)}]
for {set index 0} {$index < $count} {incr index} {
  place_edge_pin [lindex $bottom $index] [lindex $free_tracks [expr {int(round($index * $step))}]] bottom
}
puts [format "pins: %d header pins on the bottom edge, %.3f um apart" $count \
  [expr {($die_right - 2 * $margin) / $count}]]

# Top edge
# Each slice's scan pins go above its column. The clocks, resets, ring and
# the top's own scan and test ports gather around the channel between the
# middle columns, where the core clock enters.
set top_step [setting PIN_TRACKS]
proc nearest_track {x} {
  set best 0
  for {set index 1} {$index < [llength $::free_tracks]} {incr index} {
    if {abs([lindex $::free_tracks $index] - $x) < abs([lindex $::free_tracks $best] - $x)} { set best $index }
  }
  return $best
}
proc place_around {names centre} {
  set first [nearest_track $centre]
  set offsets [list 0]
  for {set index 1} {[llength $offsets] < [llength $names]} {incr index} {
    lappend offsets [expr {-$index * $::top_step}] [expr {$index * $::top_step}]
  }
  foreach name $names offset [lrange $offsets 0 [llength $names]-1] {
    set track [expr {$first + $offset}]
    if {$track < 0 || $track >= [llength $::free_tracks]} { error "pins: no free track for $name" }
    place_edge_pin $name [lindex $::free_tracks $track] top
  }
}

set placed [dict create]
foreach name $bottom { dict set placed $name 1 }
set column_ports [dict create]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[dict exists $placed $name] || [$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} continue
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$port getNet] getITermCount] == 1} {
      dict lappend column_ports [column_of $inst] $name
      dict set placed $name 1
    }
  }
}
# With the clock entering above the middle column, that column's scan pins
# join the central group, so that the two groups do not take the same tracks
set entry channel
if {[info exists ::env(CLOCK_ENTRY)]} { set entry $::env(CLOCK_ENTRY) }
set middle_column ""
if {$entry eq "centre"} { set middle_column [expr {$column_count / 2}] }
set middle_names {}
dict for {column names} $column_ports {
  if {$column eq $middle_column} {
    set middle_names [lsort -dictionary $names]
    continue
  }
  place_around [lsort -dictionary $names] [expr {[lindex $column_lefts $column] + $slice_width / 2}]
}

# An even column count has a channel in the middle. With an odd count
# (CLOCK_ENTRY centre) the clock enters above the middle column instead, at
# the die's centre, and crosses that column's top slice on the pin layer,
# which the slices leave free, so that the band's spine starts as far from
# either end of the band.
if {$entry eq "centre"} {
  set channel [expr {$die_right / 2}]
} elseif {$entry eq "channel" && $column_count % 2 == 0} {
  set channel [expr {([lindex $column_lefts [expr {$column_count / 2 - 1}]] + $slice_width \
    + [lindex $column_lefts [expr {$column_count / 2}]]) / 2}]
} else {
  error "pins: clock entry $entry does not serve $column_count columns"
}
set central [list clk_core]
foreach name [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
  set port [$block findBTerm $name]
  if {[dict exists $placed $name] || $name eq "clk_core" || [$port getSigType] in {POWER GROUND}} continue
  lappend central $name
}
place_around [concat $central $middle_names] $channel
puts [format "pins: %d pins around the clock entry (%s) at x %.3f um, slice scan pins over %d columns" \
  [llength $central] $entry $channel [dict size $column_ports]]

hook pdn

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
