# Setup shares of the slice boundary at the top

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL boundary paths: $name is not set"
    exit 1
  }
  return $::env($name)
}

set slice_mean [need BOUNDARY_SLICE_MEAN]
set period [need CORE_PERIOD]
set input_share [expr {[need BOUNDARY_INPUT_SHARE] * $period}]
set output_share [expr {[need BOUNDARY_OUTPUT_SHARE] * $period}]
set over 0
# A database before routing takes its parasitics from placement
set spef [need BOUNDARY_SPEF]
set files [concat [need BOUNDARY_LIBS] [list [need BOUNDARY_DB] [need BOUNDARY_SDC]]]
if {$spef eq "placement"} { lappend files [need BOUNDARY_RC] } else { lappend files $spef }
foreach file $files {
  if {![file isfile $file]} { puts "FAIL boundary paths: no file $file"; exit 1 }
}
foreach lib [need BOUNDARY_LIBS] { read_liberty $lib }
read_db [need BOUNDARY_DB]
if {$spef eq "placement"} {
  source [need BOUNDARY_RC]
  estimate_parasitics -placement
} else {
  read_spef $spef
}
set ::clock_tree_built 1
read_sdc [need BOUNDARY_SDC]
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 1 > /dev/null
set slice_cell tcpnorm_slice
if {[info exists ::env(BOUNDARY_SLICE_CELL)] && $::env(BOUNDARY_SLICE_CELL) ne ""} { set slice_cell $::env(BOUNDARY_SLICE_CELL) }
set slices [get_cells -filter "ref_name == $slice_cell" *]

proc clock_mean {slice} {
  set clock_pin [get_pins -of_objects $slice -filter "lib_pin_name == clk_core"]
  return [expr {([get_property $clock_pin arrival_max_rise] + [get_property $clock_pin arrival_min_rise]) / 2.0}]
}
if {![llength $slices]} { puts "FAIL boundary paths: no $slice_cell in the top"; exit 1 }
if {[info exists ::env(BOUNDARY_SLICES)] && $::env(BOUNDARY_SLICES) ne "" && [llength $slices] != $::env(BOUNDARY_SLICES)} {
  puts "FAIL boundary paths: the top holds [llength $slices] instances of $slice_cell, not $::env(BOUNDARY_SLICES)"
  exit 1
}
puts [format "boundary paths: %d slices at %.0f ps, slice mean register clock %.1f ps after its pin" \
  [llength $slices] $period $slice_mean]

# Latest input arrival after the slice's mean register clock
foreach pattern {hdr_in_data* hdr_in_meta* hdr_in_offset* hdr_in_valid hdr_in_pass} {
  set worst ""
  foreach slice $slices {
    set clock [clock_mean $slice]
    foreach pin [get_pins -of_objects $slice -filter "lib_pin_name =~ $pattern"] {
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival eq "" || abs($arrival) > 1e10} continue
        set late [expr {$arrival - $clock - $slice_mean}]
        if {$worst eq "" || $late > $worst} { set worst $late; set where [get_full_name $pin] }
      }
    }
  }
  if {$worst eq ""} { puts "FAIL boundary paths: no arrival at $pattern"; exit 1 }
  set verdict ok
  if {$worst > $input_share} { set verdict OVER; incr over }
  puts [format "boundary paths: input  %-15s %7.1f ps after the mean, share %.1f ps, %s at %s" $pattern $worst $input_share $verdict $where]
}

# Output share that each slice output's path to R1 needs
# The slice may deliver its output as late as the period less the share
# after its mean clock, and the top must still meet R1's setup from there.
set worst ""
foreach slice $slices {
  set clock [clock_mean $slice]
  foreach pin [get_pins -of_objects $slice -filter "direction == output && lib_pin_name =~ hdr_out*"] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      set slack [get_property $pin slack_max_$edge]
      if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e10 || abs($slack) > 1e10} continue
      set need [expr {$clock + $slice_mean + $period - ($arrival + $slack)}]
      if {$worst eq "" || $need > $worst} { set worst $need; set where [get_full_name $pin] }
    }
  }
}
if {$worst eq ""} { puts "FAIL boundary paths: no slice output reaches a register"; exit 1 }
set verdict ok
if {$worst > $output_share} { set verdict OVER; incr over }
puts [format "boundary paths: output share needed %7.1f ps, share %.1f ps, %s at %s" $worst $output_share $verdict $where]
if {$over} {
  puts "FAIL boundary paths: $over classes exceed their shares"
  exit 1
}
puts "PASS boundary paths: every class within its share"
