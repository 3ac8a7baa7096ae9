# Slice floorplan

source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/scan.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Measure the netlist
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}

# Count the scan flops in now, since the swap comes after the floorplan
set scan_growth 0.0
foreach inst [scan_candidates $block] {
  set master [$inst getMaster]
  set growth [expr {[master_area [scan_master $master]] - [master_area $master]}]
  set scan_growth [expr {$scan_growth + $growth}]
}
set start_area [expr {$cell_area + $scan_growth}]

# Pair the SRAMs by their common write data
# Word k of both banks is written from the same state register bits, so the
# two macros with most write-data nets in common face each other across one
# channel. Pairs then go left to right in the order of their names.
proc write_sources {inst} {
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![string match wdata_in* [[$iterm getMTerm] getName]]} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} { lappend sources [[$driver getInst] getName] }
    }
    foreach port [$net getBTerms] { lappend sources [$port getName] }
  }
  return [lsort -unique $sources]
}

set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 8} { error "floorplan: expected 8 SRAMs, found [llength $macros]" }
foreach inst $macros { set sources([$inst getName]) [write_sources $inst] }
set pairs {}
set free $macros
while {[llength $free]} {
  set first [lindex $free 0]
  set free [lrange $free 1 end]
  set best [lindex $free 0]
  set best_common -1
  foreach other $free {
    set common 0
    foreach source $sources([$first getName]) {
      if {$source in $sources([$other getName])} { incr common }
    }
    if {$common > $best_common} { set best $other; set best_common $common }
  }
  set free [lsearch -all -inline -not -exact $free $best]
  lappend pairs [list $first $best]
  puts "floorplan: SRAM pair [$first getName] | [$best getName] ($best_common write sources in common)"
}

# Size the core
# The die width that gives the top its outline sets the width, and the SRAM
# row (four face-to-face pairs across one channel each, with the backs of
# neighbouring pairs abutting) is its least. The height gives the
# utilization target to the scan netlist.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite [setting PLACE_SITE]]
  if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set sram_master [[lindex $macros 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set channel [setting SRAM_CHANNEL]
set pair_width [expr {2 * $sram_width + $channel}]
set row_width [expr {4 * $pair_width}]

set utilization [expr {[setting UTILIZATION] / 100.0}]
set core_width [expr {ceil($row_width / $site_width - 1e-6) * $site_width}]
set outline_width [expr {floor(([setting DIE_WIDTH] - 2 * [setting CORE_MARGIN]) / $site_width + 1e-6) * $site_width}]
if {$outline_width > $core_width} { set core_width $outline_width }
set core_area [expr {($start_area + $macro_area) / $utilization}]
set rows [expr {int(ceil($core_area / $core_width / $row_height))}]

# Keep the frozen outline
# The rows were sized from the netlist until the RTL froze. Synthesis at
# another period gives another area, which must not move the outline.
if {[setting CORE_ROWS] ne "sized"} {
  puts "floorplan: $rows rows for [setting UTILIZATION]%, [setting CORE_ROWS] rows of the frozen outline kept"
  set rows [setting CORE_ROWS]
}
set core_height [expr {$rows * $row_height}]

set margin [setting CORE_MARGIN]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [setting PLACE_SITE] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [setting KIT]/openRoad/make_tracks.tcl

set utilization_start [expr {100.0 * ($start_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2 (scan %.1f more), SRAMs %.1f um2" $cell_area $scan_growth $macro_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization at start %.1f%%" \
  $core_width $core_height $die_width $die_height $utilization_start]

# Place the SRAMs along the north edge
# The SRAM sits just below the core top, on the grid of the tracks of its pin
# layer, so that its pins land on tracks. Both orientations of MACRO_ORIENTS
# are mirrored about the x axis, which puts the clock and control pins at the
# south end of the pin edge, next to the logic and the SRAM clock buffers.
lassign [setting MACRO_ORIENTS] left_orient right_orient
set flipped [expr {$right_orient in {MX R180}}]
set pin_centre ""
foreach mterm [$sram_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} continue
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {$flipped} { set centre [expr {[$sram_master getHeight] - $centre}] }
      if {$pin_centre eq "" || $centre < $pin_centre} { set pin_centre $centre; set pin_layer [$shape getTechLayer] }
    }
  }
}
set pin_tracks [$block findTrackGrid $pin_layer]
set track_origin [lindex [$pin_tracks getGridY] 0]
set track_pitch [expr {[lindex [$pin_tracks getGridY] 1] - $track_origin}]
set shift [expr {$track_origin - $pin_centre}]
set top [expr {round(($margin + $core_height - $sram_height) * $dbu)}]
set sram_y [um [expr {($top - $shift) / $track_pitch * $track_pitch + $shift}]]
# The row stands in the middle of the core, or SRAM_WEST um from its west
# edge where SRAM_ALIGN is west, which leaves the free width east of it as
# one strip of rows wide enough for taps.
set align centre
if {[info exists ::env(SRAM_ALIGN)]} { set align $::env(SRAM_ALIGN) }
switch -- $align {
  centre { set x [expr {$margin + ($core_width - $row_width) / 2}] }
  west { set x [expr {$margin + [setting SRAM_WEST]}] }
  default { error "floorplan: SRAM_ALIGN is $align, not centre or west" }
}
puts [format "floorplan: SRAM row of %.3f um at the %s, %.3f um of core beside it" $row_width $align \
  [expr {$core_width - $row_width}]]
foreach pair $pairs {
  lassign $pair left right
  place_macro -macro_name [$left getName] -location [list $x $sram_y] -orientation $left_orient -exact
  place_macro -macro_name [$right getName] -location [list [expr {$x + $sram_width + $channel}] $sram_y] \
    -orientation $right_orient -exact
  $left setPlacementStatus FIRM
  $right setPlacementStatus FIRM

  # Keep the channel for wires
  create_blockage -region [list [expr {$x + $sram_width}] $sram_y \
    [expr {$x + $sram_width + $channel}] [expr {$margin + $core_height}]]
  set x [expr {$x + $pair_width}]
}

# Place the pins along the south edge
# The order follows the header pipeline of the top band, so that the wires
# from the band to the slice do not cross: the controls, then each byte lane
# with its input byte followed by its output byte. The clock enters in the
# middle of the edge and the test and reset pins at the west end.
proc ports {pattern} {
  set names {}
  foreach port [$::block getBTerms] {
    if {[string match $pattern [$port getName]]} { lappend names [$port getName] }
  }
  return [lsort -dictionary $names]
}

set west [concat [ports rst_core_n] [ports test_mode] [ports scan_en] [ports scan_in*] [ports scan_out*]]
set controls [concat [ports hdr_in_valid] [ports hdr_in_pass] [ports hdr_in_meta*] [ports hdr_in_offset*] \
  [ports hdr_out_valid] [ports hdr_out_verdict*]]
set lanes [expr {[llength [ports hdr_in_data*]] / 8}]
set lane_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set bits {}
  for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} { lappend bits $bit }
  lappend lane_pins [concat [lmap bit $bits { string cat "hdr_in_data\[$bit\]" }] \
    [lmap bit $bits { string cat "hdr_out_data\[$bit\]" }]]
}
set half [expr {$lanes / 2}]
set order [concat $west $controls {*}[lrange $lane_pins 0 $half-1] [ports clk_core] {*}[lrange $lane_pins $half end]]
if {[llength $order] != [llength [$block getBTerms]]} {
  error "floorplan: the pin order holds [llength $order] of [llength [$block getBTerms]] ports"
}

set pin_layer [[ord::get_db_tech] findLayer [setting PIN_LAYER]]
set pin_width [um [$pin_layer getWidth]]
set tracks [[$block findTrackGrid $pin_layer] getGridX]
set step [setting PIN_TRACKS]
set first_track [expr {([llength $tracks] - $step * ([llength $order] - 1)) / 2}]
if {$first_track < 0} { error "floorplan: [llength $order] pins do not fit on the south edge" }
set track $first_track
foreach name $order {
  set pin_x [um [lindex $tracks $track]]
  place_pin -pin_name $name -layer [$pin_layer getName] -location [list $pin_x 0.1] -pin_size [list $pin_width 0.2] \
    -force_to_die_boundary
  incr track $step
}

# Cut the rows around the SRAMs and place the taps
# Half the channel on each side takes every row out of the channels, whose
# blockage would else hold the end caps.
tapcell -distance [setting TAP_DISTANCE] -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
  -halo_width_x [expr {$channel / 2.0}] -halo_width_y [setting SRAM_HALO]

# Place the spare cell islands in the logic rows below the SRAMs
source $::env(FLOW_COMMON)/spares.tcl
set spare_area [place_spares [list $margin $margin [expr {$margin + $core_width}] [expr {$sram_y - [setting SRAM_HALO]}]]]
puts [format "floorplan: utilization at start with the spare cells %.2f%% (%.2f%% without)" \
  [expr {100.0 * ($start_area + $spare_area + $macro_area) / ($core_width * $core_height)}] $utilization_start]

# Row utilization: the standard cells over the rows left for them, which
# decides the placement density, beside the utilization of the core
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [setting TAP_CELL]} { set tap_area [expr {$tap_area + [master_area [$inst getMaster]]}] }
}
puts [format "floorplan: rows %.1f um2, row utilization at start %.2f%% with taps and spares (%.2f%% without spares)" \
  $row_area [expr {100.0 * ($start_area + $tap_area + $spare_area) / $row_area}] \
  [expr {100.0 * ($start_area + $tap_area) / $row_area}]]

hook floorplan

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
