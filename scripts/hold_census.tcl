# Census of hold buffers by path class

# A hold buffer is a cell whose name begins with CENSUS_HOLD_PREFIX (default
# hold). Each is classed by the start and end of the path of least hold slack
# through it, timed at one corner with CENSUS_SPEF. The scan enable and test
# mode are left free, as the repair left them, so shift paths are timed too.
#   SRAM inputs           the path ends on an SRAM pin
#   slice inputs          in the slice, it starts at an input port; at the
#                         top, it ends on a slice's input pin
#   top inputs            at the top, it starts at an input port
#   slice outputs         at the top, it starts at a slice's output pin
#   register to register  between registers of the level
#   ..., scan             the path ends on a scan input
# A scan class that has no line of its own is listed after the others, and
# each line ends with the cell area of the class's buffers. CENSUS_LEVEL is
# slice or top, and CENSUS_SLICE names the slice cell that a top places.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL hold census: $name is not set"
    exit 1
  }
  return $::env($name)
}

set db [need CENSUS_DB]
set libs [need CENSUS_LIBS]
set sram [need CENSUS_SRAM]
set out [need CENSUS_OUT]
set level [need CENSUS_LEVEL]
set sdc [need CENSUS_SDC]
set spef [need CENSUS_SPEF]
set free [need CENSUS_FREE_PORTS]
set prefix hold
if {[info exists ::env(CENSUS_HOLD_PREFIX)]} { set prefix $::env(CENSUS_HOLD_PREFIX) }
set slice_cell tcpnorm_slice
if {[info exists ::env(CENSUS_SLICE)] && $::env(CENSUS_SLICE) ne ""} { set slice_cell $::env(CENSUS_SLICE) }
if {$level ni {slice top}} {
  puts "FAIL hold census: CENSUS_LEVEL is $level, not slice or top"
  exit 1
}
foreach file [concat $libs [list $db $sdc $spef]] {
  if {![file isfile $file]} {
    puts "FAIL hold census: no file $file"
    exit 1
  }
}

if {[catch {
  foreach lib $libs { read_liberty $lib }
  read_db $db
  # A top must hold the slice cell, or its slice classes would stay empty
  if {$level eq "top" && ![llength [get_cells -quiet -filter "ref_name == $slice_cell" *]]} {
    error "$db holds no instance of $slice_cell"
  }
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $sdc
  unset_case_analysis [get_ports $free]
  set_propagated_clock [all_clocks]
  read_spef $spef
} message]} {
  puts "FAIL hold census: $message"
  exit 1
}

set block [ord::get_db_block]
set classes {"slice inputs" "SRAM inputs" "top inputs" "top inputs, scan" "register to register" "register to register, scan"
  "slice outputs" "slice outputs, scan" "other"}
foreach class $classes {
  dict set buffers $class 0
  dict set endpoints $class {}
  dict set class_area $class 0.0
}

# The kind of a startpoint or endpoint pin: port, sram, slice, register
proc kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {$ref eq $::sram} { return sram }
  if {$ref eq $::slice_cell} { return slice }
  return register
}

set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {![string match ${prefix}* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  incr count
  set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set area [expr {$area + $cell_area}]
  set name [$inst getName]
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} { set input [get_pins $name/[[$iterm getMTerm] getName]] }
    if {[$iterm isOutputSignal]} { set output [get_pins $name/[[$iterm getMTerm] getName]] }
  }
  if {$input eq "" || $output eq ""} {
    puts "FAIL hold census: $name has no input or output pin"
    exit 1
  }
  set path [lindex [find_timing_paths -through $input -path_delay min -group_path_count 1] 0]
  if {$path eq ""} {
    puts "FAIL hold census: no timed path through [get_full_name $input]"
    exit 1
  }
  set from [kind [$path startpoint]]
  set to [kind [$path endpoint]]
  set end_name [get_full_name [$path endpoint]]
  if {$to eq "sram"} {
    set class "SRAM inputs"
  } elseif {$level eq "top" && $to eq "slice"} {
    set class "slice inputs"
  } elseif {$from eq "port"} {
    set class [expr {$level eq "slice" ? "slice inputs" : "top inputs"}]
  } elseif {$from eq "slice"} {
    set class "slice outputs"
  } elseif {$from eq "register" && $to eq "register"} {
    set class "register to register"
  } else {
    set class other
    puts "hold census: $name is other, from $from to $to"
  }
  if {[regexp {/SI$|/scan_in\[\d+\]$} $end_name] && $class ne "other"} { set class "$class, scan" }
  dict incr buffers $class
  dict lappend endpoints $class $end_name
  if {![dict exists $class_area $class]} { dict set class_area $class 0.0 }
  dict set class_area $class [expr {[dict get $class_area $class] + $cell_area}]
}

# List the scan classes that have no line of their own
# The total counts their buffers, so the table must show them too.
foreach class [dict keys $buffers] {
  if {$class ni $classes} { lappend classes $class }
}

if {$count == 0} {
  puts "FAIL hold census: no cell named ${prefix}* in $db"
  exit 1
}

set lines [list "Hold buffers of $db ($level), cells named ${prefix}*" \
  [format "%-28s %8s %10s %10s" class buffers endpoints "area um2"]]
foreach class $classes {
  lappend lines [format "%-28s %8d %10d %10.1f" $class [dict get $buffers $class] \
    [llength [lsort -unique [dict get $endpoints $class]]] [dict get $class_area $class]]
}
lappend lines [format "%-28s %8d %10s" total $count ""] [format "hold buffer area %.1f um2" $area]
foreach class $classes {
  set names [lsort -unique [dict get $endpoints $class]]
  if {[llength $names]} { puts "hold census: $class, such as [join [lrange $names 0 4] {, }]" }
}
set channel [open $out w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts "PASS hold census: $count buffers classed"
