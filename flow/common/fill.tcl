# Fill and taps

source $::env(FLOW_COMMON)/open.tcl

set block [ord::get_db_block]

# Fill every gap in the rows
filler_placement [setting FILL_CELLS]
global_connect
check_placement -verbose

# Check the taps
# Every row holds a tap, and no cell lies further than the tap distance from
# one along its row.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {[setting TAP_DISTANCE] * $dbu}]
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [setting TAP_CELL]} {
    lassign [$inst getOrigin] x y
    dict lappend taps $y $x
  }
}
set faults 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  lassign [$inst getOrigin] x y
  if {![dict exists $taps $y]} {
    incr faults
    if {$faults <= 20} { puts "fill: [$inst getName] has no tap in its row" }
    continue
  }
  set near [tcl::mathfunc::min {*}[lmap tap [dict get $taps $y] { expr {abs($tap - $x)} }]]
  if {$near > $reach} {
    incr faults
    if {$faults <= 20} { puts "fill: [$inst getName] lies [expr {$near / $dbu}] um from a tap" }
  }
}
if {$faults} { error "fill: $faults cells lie beyond the tap distance" }
puts "fill: [tcl::mathop::+ {*}[lmap {y xs} $taps { llength $xs }]] taps, every cell within [setting TAP_DISTANCE] um of one"

hook fill

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
