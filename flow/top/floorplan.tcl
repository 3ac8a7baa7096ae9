# Top floorplan

source $::env(FLOW_COMMON)/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set margin [setting DIE_MARGIN]
set column_gap [setting COLUMN_GAP]
set track_share [setting BAND_TRACK_SHARE]
set row_halo [setting ROW_HALO]

proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# Find the slices
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slices $inst }
}
if {[llength $slices] == 0} { error "floorplan: no hardened slice in the netlist" }
set master [[lindex $slices 0] getMaster]
set slice_width [um [$master getWidth]]
set slice_height [um [$master getHeight]]
puts "floorplan: [llength $slices] slices of [$master getName], $slice_width x $slice_height um"

proc driver {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  error "floorplan: [$inst getName]/$pin has no driving cell"
}

# Group the slices into columns by the broadcast register copy that feeds them
# The columns go west to east in the order of their slices' names.
set columns [dict create]
foreach inst $slices {
  dict lappend columns [driver $inst {hdr_in_data[0]}] $inst
}
set firsts {}
dict for {key pair} $columns {
  lappend firsts [list [lindex [lsort -dictionary [lmap inst $pair {$inst getName}]] 0] $key]
}
set column_keys [lmap entry [lsort -dictionary -index 0 $firsts] {lindex $entry 1}]
set column_count [llength $column_keys]
foreach key $column_keys {
  if {[llength [dict get $columns $key]] != 2} {
    error "floorplan: broadcast copy $key feeds [llength [dict get $columns $key]] slices, not 2"
  }
}
puts "floorplan: $column_count columns of two slices"

# Size the band from the nets that cross it
# Each broadcast bit crosses once, and so does each returned bit that
# anything reads. Inputs tied to a constant cross nothing.
proc driven {net} {
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { return 1 }
    }
  }
  return 0
}
set broadcast 0
set return 0
foreach iterm [[lindex $slices 0] getITerms] {
  set net [$iterm getNet]
  set name [[$iterm getMTerm] getName]
  if {$net eq "NULL"} continue
  if {[string match {hdr_in_*\[*} $name] && [$iterm isInputSignal] && [driven $net]} { incr broadcast }
  if {[string match hdr_out_* $name] && [$iterm isOutputSignal] && [$net getITermCount] > 1} { incr return }
}
set tracks_per_um 0.0
foreach layer_name {M4 M6} {
  set layer [$tech findLayer $layer_name]
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [um [$layer getPitch]]}]
}
set site [[[ord::get_db] findMaster [setting TAP_CELL]] getSite]
set row_height [um [$site getHeight]]
set band_nets [expr {$broadcast + $return}]
set band [snap [expr {$band_nets / ($track_share * $tracks_per_um)}] $row_height]
puts [format "floorplan: band of %.3f um for %d nets (%d broadcast, %d return) at %.0f%% of %.1f tracks/um" \
  $band $band_nets $broadcast $return [expr {100 * $track_share}] $tracks_per_um]

# Die and core
# Columns step on the M5 pitch, so that the slices' M5 pins stay on the
# die's tracks.
set site_width [um [$site getWidth]]
set m5_pitch [um [[$tech findLayer M5] getPitch]]
set column_pitch [snap [expr {$slice_width + $column_gap}] $m5_pitch]
set core_left [snap $margin $site_width]
set core_bottom [snap $margin $row_height]
set left [snap $margin $m5_pitch]
set die_width [snap [expr {2 * $left + ($column_count - 1) * $column_pitch + $slice_width}] $site_width]
set band_bottom [snap [expr {$core_bottom + $slice_height}] $row_height]
set band_top [expr {$band_bottom + $band}]
set die_height [snap [expr {$band_top + $slice_height + $core_bottom}] $row_height]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] [expr {$die_height - $core_bottom}]]
source [setting KIT]/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, ratio %.3f, band %.3f to %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $band_bottom $band_top]

# Place the slices
# The top row faces down onto the band (R0) and the bottom row faces up (MX).
set column 0
foreach key $column_keys {
  set pair [lmap name [lsort -dictionary [lmap inst [dict get $columns $key] {$inst getName}]] {$block findInst $name}]
  set x [expr {$left + $column * $column_pitch}]
  place_macro -macro_name [[lindex $pair 0] getName] -location [list $x $band_top] -orientation R0 -exact
  place_macro -macro_name [[lindex $pair 1] getName] -location [list $x [expr {$band_bottom - $slice_height}]] \
    -orientation MX -exact
  foreach inst $pair { $inst setPlacementStatus FIRM }
  puts [format "floorplan: column %d at x %.3f um: %s" $column $x [lmap inst $pair {$inst getName}]]
  incr column
}

# Keep rows in the band only
# Rows in the column gaps and margins would be too narrow for taps.
tapcell -distance [setting TAP_DISTANCE] \
  -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
  -halo_width_x $row_halo -halo_width_y $row_halo \
  -row_min_width [expr {2 * $column_gap}]

# Place the spare cell islands along the band
source $::env(FLOW_COMMON)/spares.tcl
set spare_area [place_spares [list [um [[$block getCoreArea] xMin]] $band_bottom [um [[$block getCoreArea] xMax]] $band_top]]

# Report the band's utilization with the spares
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell_master [$inst getMaster]
  if {![$cell_master isBlock]} {
    set cell_area [expr {$cell_area + [um [$cell_master getWidth]] * [um [$cell_master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
puts [format "floorplan: band rows %.1f um2, cells %.1f um2 with taps and %.1f um2 of spares, %.1f%% utilized" \
  $row_area $cell_area $spare_area [expr {100.0 * $cell_area / $row_area}]]

hook floorplan

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
