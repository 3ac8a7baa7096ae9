# Slice clock procedures

# Insertion delay of a hardened block at the slew on its clock pin
# Read from the block's Liberty, the table of min or max_clock_tree_path
# interpolated over its slew index. Empty if the Liberty has none.
proc insertion {lib kind slew} {
  set channel [open $lib]
  set text [read $channel]
  close $channel
  set table [format {timing_type : %s;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} $kind]
  if {![regexp $table $text -> template values]} { return "" }
  regexp [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]+)"} $template] $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set at 1} {$at < [llength $index] - 1 && [lindex $index $at] < $slew} {incr at} {}
  set low [lindex $index $at-1]
  set high [lindex $index $at]
  set share [expr {min(1.0, max(0.0, ($slew - $low) / ($high - $low)))}]
  expr {[lindex $values $at-1] + $share * ([lindex $values $at] - [lindex $values $at-1])}
}

# Window of the late clock arrivals at the top's own registers of a clock,
# clock gates left out
proc register_window {clock} {
  set earliest ""
  set latest ""
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {$clock ni [lmap found [get_property $pin clocks] { get_name $found }]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e10} continue
    if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
    if {$latest eq "" || $arrival > $latest} { set latest $arrival }
  }
  list $earliest $latest
}
