# Slice clock balance on the extracted wires

# Resize or remove the delay cell of each slice clock pin
# The tree stage chose the cells from estimates, and after routing the
# slices stood up to 20 ps off the middle of the top's registers. Here each
# cell is tried at every size of SLICE_CLOCK_CELLS and taken out, on the
# extracted wires at the slow corner. The choice that leaves the slice's
# registers least outside the top's window, and then nearest its middle,
# stays. Without the cell the pin is taken at the cell's input plus the wire
# after it.
hook slice_clock
set block [ord::get_db_block]

# Take the derates off while the clocks are compared, as the flat timing
# check does. With them the top's longer tree took 9 ps more than the slice
# pins and the Liberty insertion behind them.
unset_timing_derate
set ::half [expr {[setting SLICE_REGISTER_SPAN] / 2.0}]
set cells [lmap name [setting SLICE_CLOCK_CELLS] { lindex [get_lib_cells */$name] 0 }]
lassign [register_window clk_core] ::earliest ::latest
set ::middle [expr {($::earliest + $::latest) / 2}]
puts [format "eco: top registers clocked from %.1f to %.1f ps, middle %.1f ps" $::earliest $::latest $::middle]

proc slice_place {lib pin arrival} {
  expr {$arrival + [insertion $lib max_clock_tree_path [get_property $pin slew_max]] - $::half}
}
proc outside {place} {
  list [expr {max(0.0, $place + $::half - $::latest) + max(0.0, $::earliest - $place + $::half)}] \
    [expr {abs($place - $::middle)}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set lib [setting SLICE_SLOW_VIEW]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    set buffer [get_cells -of_objects $driver]

    # Take the pin's place without the cell, then put a cell in front of a
    # pin that has none
    set original none
    if {[string match slice*_clock_delay* [get_full_name $buffer]]} {
      set original [get_property $buffer ref_name]
      set input [get_pins -of_objects $buffer -filter "direction == input"]
      set wire [expr {[get_property $pin arrival_max_rise] - [get_property $driver arrival_max_rise]}]
      set without [expr {[get_property $input arrival_max_rise] + $wire}]
    } else {
      set without [get_property $pin arrival_max_rise]
    }
    set choices [list [list none [outside [slice_place $lib $pin $without]]]]
    if {$original eq "none"} {
      set name "slice[regsub -all {[^0-9]} [$inst getName] {}]_clock_delay1"
      insert_buffer -load_pins [list $pin] -buffer_cell [lindex $cells 0] -buffer_name $name -net_name $name
      set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
      set buffer [get_cells -of_objects $driver]
    }

    # Try every size
    foreach cell $cells {
      replace_cell $buffer $cell
      lappend choices [list [get_name $cell] [outside [slice_place $lib $pin [get_property $pin arrival_max_rise]]]]
    }
    set best [lindex [lsort -command {apply {{a b} {
      foreach i {0 1} {
        set x [lindex $a 1 $i]
        set y [lindex $b 1 $i]
        if {$x < $y - 1e-3} { return -1 }
        if {$x > $y + 1e-3} { return 1 }
      }
      return 0
    }}} $choices] 0]

    # Apply the choice and list the nets to route again
    set name [get_full_name $buffer]
    set nets [lmap net [get_nets -of_objects [get_pins -of_objects $buffer]] { get_full_name $net }]
    if {[lindex $best 0] eq "none" && $name ne ""} {
      remove_buffers $name
      set nets [list [get_full_name [get_nets -of_objects $pin]]]
    } else {
      replace_cell $buffer [lindex [get_lib_cells */[lindex $best 0]] 0]
      if {[lindex $best 0] eq $original} { set nets {} }
      if {$original eq "none"} { set nets [lmap net [get_nets -of_objects [get_pins -of_objects $buffer]] { get_full_name $net }] }
    }
    lappend ::eco_nets {*}$nets
    puts [format "eco: %-24s %-20s -> %-20s %5.1f ps outside the top's window, %5.1f ps from its middle" \
      [$inst getName] $original [lindex $best 0] {*}[lindex $best 1]]
  }
}

# Put the constraints back
read_sdc [setting SDC]
