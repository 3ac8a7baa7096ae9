# Setup repair at placement

# Repair setup before the placement reports
# The placement stage repairs only slews and loads, and the top is judged on
# its setup slack at placement.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# Report the band's cells
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    incr taps
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set summary [format "band: %d cells of %.1f um2 and %d taps in %.1f um2 of rows, %.1f%% utilization" \
  $cells $cell_area $taps $row_area [expr {100 * $cell_area / $row_area}]]
puts $summary
set file [open [setting REPORTS]/band_cells.txt w]
puts $file $summary
close $file
