# Spare cell islands

# Islands stand on a grid of SPARE_GRID (columns rows) over a region of the
# core, each with the cells of SPARE_CELLS (master count ...) in two rows and
# one tie cell a row. Every input, the flops' and clock gates' clock pins
# too, is tied low and every output is left open. The cells are fixed and
# marked don't-touch, so that no placement, repair or tree step moves,
# resizes or removes them, and their clock pins stay off the clock tree.
# The tie nets stay free, since the router leaves don't-touch nets open.
proc place_spares {region} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign $region left bottom right top
  lassign [setting SPARE_GRID] columns rows
  set tie_master [[ord::get_db] findMaster [setting SPARE_TIE]]
  if {$tie_master eq "NULL"} { error "spares: no master [setting SPARE_TIE]" }

  # List the cells of one island
  set island {}
  foreach {name count} [setting SPARE_CELLS] {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    for {set index 0} {$index < $count} {incr index} { lappend island $master }
  }

  # Split the island into two rows of about equal width
  set widths [lmap master $island { $master getWidth }]
  set total [tcl::mathop::+ {*}$widths]
  set halves {{} {}}
  set filled 0
  foreach master $island width $widths {
    set half [expr {$filled + $width / 2 < $total / 2 ? 0 : 1}]
    lset halves $half [concat [lindex $halves $half] [list $master]]
    incr filled $width
  }

  # Index the rows and the fixed cells already in them
  set core_rows [lsort -integer -index 0 [lmap row [$block getRows] {
    list [[$row getBBox] yMin] $row
  }]]
  set blocked [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      dict lappend blocked [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  set placed 0
  set area 0.0
  for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $rows} {incr grid_row} {
      set centre_x [expr {round(($left + ($column + 0.5) * ($right - $left) / $columns) * $dbu)}]
      set centre_y [expr {round(($bottom + ($grid_row + 0.5) * ($top - $bottom) / $rows) * $dbu)}]
      set island_name "spare_c${column}_r${grid_row}"

      # Take the two core rows nearest the centre
      set best 0
      set best_distance ""
      for {set index 0} {$index < [llength $core_rows] - 1} {incr index} {
        set distance [expr {abs([lindex $core_rows [expr {$index + 1}] 0] - $centre_y)}]
        if {$best_distance eq "" || $distance < $best_distance} { set best $index; set best_distance $distance }
      }

      foreach half {0 1} {
        lassign [lindex $core_rows [expr {$best + $half}]] row_y row
        set site_width [[$row getSite] getWidth]
        set row_box [$row getBBox]
        set cells [concat [list $tie_master] [lindex $halves $half]]
        set width [tcl::mathop::+ {*}[lmap master $cells { $master getWidth }]]

        # Start left of the centre, on the site grid, and step past fixed cells
        set x [expr {$centre_x - $width / 2}]
        set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site_width * $site_width}]
        set taken [expr {[dict exists $blocked $row_y] ? [dict get $blocked $row_y] : {}}]
        set moved 1
        while {$moved} {
          set moved 0
          foreach span $taken {
            lassign $span span_left span_right
            if {$x < $span_right && $x + $width > $span_left} {
              set x [expr {[$row_box xMin] + ($span_right - [$row_box xMin] + $site_width - 1) / $site_width * $site_width}]
              set moved 1
            }
          }
        }
        if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} {
          error "spares: island $island_name does not fit in its row at y [expr {$row_y / double($dbu)}] um"
        }
        dict lappend blocked $row_y [list $x [expr {$x + $width}]]

        # Place the tie cell first and tie every input of the row to it
        set tie [odb::dbInst_create $block $tie_master "${island_name}_tie$half"]
        set tie_net [odb::dbNet_create $block "${island_name}_low$half"]
        foreach iterm [$tie getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm isOutputSignal]} { $iterm connect $tie_net }
        }
        set insts [list $tie]
        set count [dict create]
        foreach master [lindex $halves $half] {
          set kind [lindex [split [$master getName] _] 0]
          dict incr count $kind
          set inst [odb::dbInst_create $block $master "${island_name}_${kind}_${half}[dict get $count $kind]"]
          foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm isInputSignal]} { $iterm connect $tie_net }
          }
          lappend insts $inst
          incr placed
          set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        }
        foreach inst $insts {
          $inst setOrient [$row getOrient]
          $inst setLocation $x $row_y
          $inst setPlacementStatus FIRM
          $inst setDoNotTouch 1
          incr x [[$inst getMaster] getWidth]
        }
      }
    }
  }
  puts [format "spares: %d islands of %d cells, %d cells of %.1f um2" \
    [expr {$columns * $rows}] [llength $island] $placed $area]
  return $area
}
