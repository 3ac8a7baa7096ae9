# Column regions of the broadcast and return registers

# Registers and gates that belong to one column
# The broadcast copy drives the column's slice inputs, through an inverter
# where synthesis kept the register's polarity. The return register with its
# OR gates lies in the fan-out of the slice outputs, up to the first
# register. Port buffers stay at their pins, and a cell reached from two
# columns belongs to neither.
proc broadcast_cells {slices} {
  set found {}
  set front {}
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ne "CLOCK"} { lappend front $net }
    }
  }
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net [lsort -unique $front] {
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        if {$cell in $found} continue
        set inputs {}
        foreach input [$cell getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend inputs [$input getNet] }
        }
        if {[llength $inputs] && [llength [[lindex $inputs 0] getBTerms]]} continue
        lappend found $cell
        if {![[$cell getMaster] isSequential] && [llength $inputs] == 1} { lappend next {*}$inputs }
      }
    }
    set front $next
  }
  return $found
}

proc return_cells {slices} {
  set found {}
  set front {}
  foreach inst $slices {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
    }
  }
  for {set depth 0} {$depth < 4 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [[$cell getMaster] isBlock] || $cell in $found} continue
        set outputs {}
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend outputs [$output getNet] }
        }
        if {[llength $outputs] && [llength [[lindex $outputs 0] getBTerms]]} continue
        lappend found $cell
        if {![[$cell getMaster] isSequential]} { lappend next {*}$outputs }
      }
    }
    set front $next
  }
  return $found
}

proc column_regions {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

  # Band rows
  set band_bottom ""
  set band_top ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$band_bottom eq "" || [$box yMin] < $band_bottom} { set band_bottom [$box yMin] }
    if {$band_top eq "" || [$box yMax] > $band_top} { set band_top [$box yMax] }
  }

  # Slices by column, west to east
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict lappend columns [[$inst getBBox] xMin] $inst }
  }
  set column_lefts [lsort -integer [dict keys $columns]]

  set owner [dict create]
  foreach left $column_lefts {
    set slices [dict get $columns $left]
    foreach cell [concat [broadcast_cells $slices] [return_cells $slices]] {
      dict lappend owner $cell $left
    }
  }

  # One region per column in the middle of the band
  # Cells of no region are kept out of every region, so the regions leave the
  # upper and lower parts of the band to the input and output registers, the
  # ring node and the configuration. Each region reaches to the middle of the
  # channels beside its column, because those cells would else crowd into the
  # short gaps between regions.
  set height [expr {($band_top - $band_bottom) * [setting REGION_SHARE]}]
  set region_bottom [expr {int(($band_top + $band_bottom - $height) / 2)}]
  set region_top [expr {int(($band_top + $band_bottom + $height) / 2)}]
  set unowned 0
  set column 0
  set core [$block getCoreArea]
  foreach left $column_lefts {
    set right [[[lindex [dict get $columns $left] 0] getBBox] xMax]
    set west [expr {$column > 0 ? ($left + $previous_right) / 2 : [$core xMin]}]
    set east [expr {$column < [llength $column_lefts] - 1 ? ($right + [lindex $column_lefts $column+1]) / 2 : [$core xMax]}]
    set region [odb::dbRegion_create $block "column_$column"]
    odb::dbBox_create $region $west $region_bottom $east $region_top
    set group [odb::dbGroup_create $region "column_$column"]
    set members 0
    dict for {cell lefts} $owner {
      if {[llength [lsort -unique $lefts]] > 1} continue
      if {[lindex $lefts 0] == $left} {
        $group addInst $cell
        incr members
      }
    }
    puts [format "regions: column %d, x %.3f to %.3f um, y %.3f to %.3f um, %d cells" $column \
      [expr {double($west) / $dbu}] [expr {double($east) / $dbu}] \
      [expr {double($region_bottom) / $dbu}] [expr {double($region_top) / $dbu}] $members]
    set previous_right $right
    incr column
  }
  dict for {cell lefts} $owner {
    if {[llength [lsort -unique $lefts]] > 1} { incr unowned }
  }
  if {$unowned} { puts "regions: $unowned cells serve several columns and stay free" }
}

column_regions
