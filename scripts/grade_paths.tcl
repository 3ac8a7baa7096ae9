# Where the period goes

proc setting {name {default ""}} {
  if {[info exists ::env(GRADE_$name)] && $::env(GRADE_$name) ne ""} { return $::env(GRADE_$name) }
  if {$default ne ""} { return $default }
  puts "FAIL grade paths: GRADE_$name is not set"
  exit 1
}

proc fail {text} {
  puts "FAIL grade paths [setting LEVEL] [setting CORNER] [setting PERIOD]: $text"
  exit 1
}

proc progress {text} {
  puts "grade paths: $text"
  flush stdout
}

set level [setting LEVEL]
set corner [setting CORNER]
set period [setting PERIOD]
set libs [setting LIBS]
set sdc [setting SDC]
set out [setting OUT]
set part [setting PART 8]
set stage [setting STAGE final]
set block [setting BLOCK tcpnorm_slice]
set top [setting TOP tcpnorm]
set sram [setting SRAM fakeregfile_128x64]
set dropped [setting DROP_CLASS none]
if {$level ni {slice top flat}} { fail "GRADE_LEVEL is $level, not slice, top or flat" }
if {$corner ni {SS FF}} { fail "GRADE_CORNER is $corner, not SS or FF" }
if {![string is integer -strict $period]} { fail "GRADE_PERIOD is $period, not a whole number of ps" }
if {$part ni {8 6}} { fail "GRADE_PART is $part, not 8 or 6" }
if {$stage ni {final place cts}} { fail "GRADE_STAGE is $stage, not final, place or cts" }
if {$level eq "flat" && $stage ne "final"} { fail "flat timing reads the final layouts only, not $stage" }
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# Path classes
# Each row is a class, a startpoint pattern and an endpoint pattern. A
# pattern matches KIND:NAME, where KIND is port, sram, slice (a slice macro
# at the top), gate (a clock gate) or register, and NAME is the full pin
# name. The first row that matches both ends takes the endpoint's worst
# path. In the slice rows @ stands for the copy's path, which is empty in
# the slice's own run. A flat run takes the top rows without slice pins,
# the crossing rows, and the slice rows without ports.
set slice_rows {
  "input ports"                  {^port:}                 {.}
  "output ports"                 {.}                      {^port:}
  "scan hops"                    {^(register|gate):}      {/SI$}
  "SRAM read paths"              {^sram:@}                {.}
  "forwarding select and PAWS"   {.}                      {^\w+:@u_state\.}
  "option walk"                  {.}                      {^\w+:@u_parser\.}
  "rewrite and checksum"         {.}                      {^\w+:@(u_rewrite\.|header_s(8|10)\[)}
  "other register paths"         {^(register|gate):@}     {^(register|gate|sram):@}
}
set top_rows {
  "ring crossings"               {^(port:ring_|\w+:(u_ring_node\.|u_ring_reset_sync\.|ring_reset_n))}  {.}
  "ring crossings"               {.}                      {^(port:ring_|\w+:(u_ring_node\.|u_ring_reset_sync\.|ring_reset_n))}
  "scan hops"                    {^port:scan_in}          {.}
  "scan hops"                    {.}                      {(^port:scan_out|/SI$)}
  "resets"                       {^(port:rst_core_n|\w+:(u_core_reset_sync\.|top_reset|slice_reset_n))}  {.}
  "header inputs"                {^port:hdr_in_}          {^register:u_ingress\.input_}
  "configuration and counters"   {^\w+:u_(config|offset_gen)\.}  {.}
  "configuration and counters"   {.}                      {^\w+:u_(config|offset_gen)\.}
  "T0 to T1"                     {^register:u_ingress\.input_}  {^\w+:u_ingress\.gen_broadcast}
  "T1 to slice pins"             {^register:u_ingress\.gen_broadcast}  {^slice:}
  "slice pins to R1"             {^slice:}                {^register:u_return\.gather_}
  "R1 to R2"                     {^register:u_return\.gather_}  {^register:u_return\.hdr_out_}
  "header outputs"               {^register:u_return\.hdr_out_}  {^port:hdr_out_}
}
set crossing_rows {
  "T1 to slice registers"        {^register:u_ingress\.gen_broadcast}  {^\w+:gen_slice\[\d+\]\.u_slice/}
  "slice registers to R1"        {^\w+:gen_slice\[\d+\]\.u_slice/}  {^register:u_return\.gather_}
}

set rows {}
switch $level {
  slice {
    foreach {name from to} $slice_rows { lappend rows $name [string map {@ {}} $from] [string map {@ {}} $to] }
  }
  top {
    set rows $top_rows
  }
  flat {
    foreach {name from to} $top_rows {
      if {[string match *slice:* $from$to]} continue
      lappend rows $name $from $to
    }
    lappend rows {*}$crossing_rows
    set copy {gen_slice\[\d+\]\.u_slice/}
    foreach {name from to} $slice_rows {
      if {[string match *port:* $from$to]} continue
      lappend rows $name [string map [list @ $copy] $from] [string map [list @ $copy] $to]
    }
  }
}
# Names of the six-slice part
# Its RTL sits one level further down, under u_slice in the slice and
# u_top at the top, so these prefixes are taken off before a name is
# matched. A flat run sees a slice copy's own names behind its pin, as in
# u_top.gen_six.gen_slice[0].u_slice/u_slice.u_state.
set renames [dict get {
  8 {}
  6 {
    {^u_top\.gen_six\.(gen_slice\[\d+\]\.u_slice)/u_slice\.} {\1/}
    {^u_top\.gen_six\.} {}
    {^u_top\.} {}
    {^u_slice\.} {}
  }
} $part]

proc plain {name} {
  foreach {pattern replacement} $::renames { set name [regsub $pattern $name $replacement] }
  return $name
}

set classes {}
foreach {name from to} $rows {
  if {$name eq $dropped} continue
  if {$name ni $classes} { lappend classes $name }
}
if {$dropped ne "none" && $dropped ni [lmap {name from to} $rows { set name }]} { fail "no class $dropped to drop" }

# Check that every input exists
set inputs [concat $libs [list $sdc]]
if {$level eq "flat"} {
  set top_netlist [setting TOP_NETLIST]
  set block_netlist [setting BLOCK_NETLIST]
  set top_spef [setting TOP_SPEF]
  set block_spef [setting BLOCK_SPEF]
  lappend inputs $top_netlist $block_netlist $top_spef $block_spef
} else {
  set db [setting DB]
  lappend inputs $db
  if {$stage eq "final"} {
    set spef [setting SPEF]
    lappend inputs $spef
  } else {
    set rc [setting RC]
    set clock_layer [setting CLOCK_LAYER]
    lappend inputs $rc
  }
}
foreach file $inputs {
  if {![file readable $file]} { fail "missing $file" }
}

# Read the design and its parasitics
if {[catch {
  progress "$level of $top at $corner, $stage layout, clk_core at $period ps, $check"
  foreach lib $libs { read_liberty $lib }
  if {$level eq "flat"} {
    read_verilog $block_netlist
    read_verilog $top_netlist
    link_design $top
    progress "reading $top_spef"
    read_spef $top_spef
    set copies [get_cells -filter "ref_name == $block" *]
    if {![llength $copies]} { error "the top holds no instance of $block" }
    foreach copy $copies {
      progress "reading $block_spef for [get_full_name $copy]"
      read_spef -path [get_full_name $copy] $block_spef
    }
    set parasitics "SPEF, $top_spef and $block_spef for each slice"
  } elseif {$stage eq "final"} {
    read_db $db
    progress "reading $spef"
    read_spef $spef
    set parasitics "SPEF, $spef"
  } else {
    read_db $db

    # Estimate the wires of the placed cells as the layout flow does
    # Clocks of the constraints' names stand in until the constraints are
    # read below, because the port budgets at the clock tree stage need
    # the clock's wires already estimated.
    source $rc
    set_wire_rc -clock -layer $clock_layer
    foreach port [get_ports -quiet {clk_core clk_ring}] {
      create_clock -name [get_full_name $port] -period $period $port
    }
    if {$stage eq "cts"} { set_propagated_clock [all_clocks] }
    progress "estimating parasitics of [file tail $db] from placement"
    estimate_parasitics -placement
    delete_clock [all_clocks]
    set parasitics "estimated from placement, [file tail $db]"
    append parasitics [expr {$stage eq "cts" ? ", propagated clocks" : ", ideal clocks"}]
  }
} message]} {
  puts $message
  fail "the timer stopped: [lindex [split $message \n] 0]"
}

# Read the constraints as after the tree
# A placed database reads them as before the tree, with ideal clocks. A
# flat run reads them as before the tree and takes the port budgets
# again from the top's own registers below, as flat timing does, because
# the mean of all registers would be the slices'.
if {[catch {
  set ::env(CORE_PERIOD) $period
  set ::CORE_PERIOD $period
  set ::SIGNOFF_MODE func
  set ::clock_tree_built [expr {$level ne "flat" && $stage ne "place"}]
  read_sdc $sdc
  if {$stage ne "place"} { set_propagated_clock [all_clocks] }
  if {$stage ne "final"} { estimate_parasitics -placement }
  if {$level eq "flat"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
  }
  set edge [get_property [get_clocks clk_core] period]
} message]} {
  puts $message
  fail "the constraints stopped: [lindex [split $message \n] 0]"
}
if {abs($edge - $period) > 0.01} { fail "clk_core has a period of $edge ps, not $period" }
progress "clk_core period $edge ps, parasitics $parasitics"

# Count the loaded drivers that the parasitics miss
# The estimate leaves out constant nets (ties, and the scan enable and test
# mode trees under case analysis) and, before the tree is built, the nets
# of the ideal clocks. Neither carries a timed path, so they are counted
# apart.
if {[catch {
  sta::find_logic_constants
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
} message]} {
  puts $message
  fail "the timer stopped: [lindex [split $message \n] 0]"
}
set listed ""
set missed {}
set ideal 0
set constant 0
foreach line [split $annotation \n] {
  if {[regexp {Found (\d+) unannotated drivers} $line]} {
    set listed open
    continue
  }
  if {[regexp {^Found } $line]} {
    set listed done
    continue
  }
  if {$listed ne "open" || [string trim $line] eq ""} continue
  set name [string trim $line]
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  if {![llength $object]} { fail "cannot read the annotation line '$line'" }
  set net [get_nets -quiet -of_objects $object]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    if {$stage ne "final" && [llength $loads] && [sta::pin_sim_logic_value [lindex $loads 0]] in {0 1}} {
      incr constant
      continue
    }
    if {$stage eq "place" && [llength $loads] && [sta::is_clock [lindex $loads 0]]} {
      incr ideal
      continue
    }
    lappend missed $name
  }
}
if {$listed eq ""} { fail "cannot read the parasitic annotation report" }
if {$stage ne "final"} { progress "$constant constant and $ideal ideal clock nets without parasitics" }
progress "[llength $missed] loaded drivers without parasitics"
if {[llength $missed]} { fail "[llength $missed] loaded drivers without parasitics, such as [join [lrange $missed 0 2] {, }]" }

# Clock arrival midway between early and late
# An ideal clock reaches every pin at its edge. Before the tree is built
# the timer's arrival at a register's clock pin is not that edge (2.6 ns
# on average over the placed six-slice slice), so it is not read there.
proc clock_mid {pin} {
  if {$::stage eq "place"} { return 0.0 }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || abs($early) > 1e10 || abs($late) > 1e10} { return "" }
  expr {($early + $late) / 2}
}

# Find the mean clock over a level's own flip-flops, and the one nearest it
# Macros, clock gates and the slices' registers are no sinks of the level's
# tree, so they stay out, as the sign-off's mean leaves them out.
proc own_registers {clock} {
  set own {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
    set name [get_full_name $pin]
    if {[regexp {^gen_slice\[\d+\]\.u_slice/} [plain $name]]} continue
    set time [clock_mid $pin]
    if {$time eq ""} { error "$name has no $clock arrival" }
    lappend own [list $time $name $pin]
  }
  if {![llength $own]} { error "no flip-flop of the level is clocked by $clock" }
  return $own
}

proc mean_of {entries} {
  expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}
}

proc nearest {entries mean} {
  set ranked [lmap entry $entries { list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry }]
  lrange [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] 1 end
}

# Read back the port delays as the timer writes them
proc written_delays {} {
  set stream [file tempfile path grade.sdc]
  close $stream
  write_sdc -no_timestamp $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  file delete $path
  set delays {}
  foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^(set_(?:input|output)_delay) (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\] (.*)\[get_ports \{(.+)\}\]$} \
          $line -> command value clock options port]} {
      error "cannot read the written delay '$line'"
    }
    set flags {}
    foreach word $options {
      if {$word in {-min -max -rise -fall -clock_fall}} { lappend flags $word } elseif {$word ne "-add_delay"} {
        error "cannot read the written delay '$line'"
      }
    }
    lappend delays [list $command $value $clock $flags $port]
  }
  return $delays
}

if {[catch {
  set own [own_registers clk_core]
  set mean [mean_of $own]
  lassign [nearest $own $mean] reference_time reference_name reference
  set all_mean ""
  if {$level eq "flat"} {
    set all {}
    foreach pin [all_registers -rise_clock [get_clocks clk_core] -edge_triggered -clock_pins] {
      set time [clock_mid $pin]
      if {$time ne "" && ![get_property [get_cells -of_objects $pin] is_macro]} { lappend all $time }
    }
    set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

    # Set the port budgets again from the top's own registers.
    # Every old delay is removed first, because a delay with a new reference
    # pin is added beside an old one instead of replacing it.
    set delays [written_delays]
    if {![llength $delays]} { error "the constraints set no port delay" }
    set rings [own_registers clk_ring]
    lassign [nearest $rings [mean_of $rings]] -> -> ring_reference
    set references [dict create clk_core $reference clk_ring $ring_reference]
    set cleared {}
    foreach delay $delays {
      lassign $delay command value clock flags port
      set edge [lsearch -inline -all -exact $flags -clock_fall]
      if {[dict exists $cleared $command $clock $edge $port]} continue
      dict set cleared $command $clock $edge $port 1
      un$command -clock $clock {*}$edge [get_ports $port]
    }
    foreach delay $delays {
      lassign $delay command value clock flags port
      $command $value -clock $clock {*}$flags -reference_pin [dict get $references $clock] -add_delay [get_ports $port]
    }
    progress "port budgets set again ([llength $delays] delays) from $reference_name"
  } elseif {$stage eq "place"} {
    append reference_name " at the ideal clock"
  } else {
    set reference [lindex [at_mean_arrival clk_core] end]
    set reference_name [get_full_name $reference]
    set reference_time [clock_mid $reference]
  }
} message]} {
  puts $message
  fail "the timer stopped: [lindex [split $message \n] 0]"
}
progress [format "mean clock %.1f ps over %d own registers; port budgets from %s (%.1f ps)" \
  $mean [llength $own] $reference_name $reference_time]

# Classify the worst path of every endpoint
set kinds {}
proc kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} { return port }
  set cell [get_cells -of_objects $pin]
  set cell_name [get_full_name $cell]
  if {[dict exists $::kinds $cell_name]} { return [dict get $::kinds $cell_name] }
  set ref [get_property $cell ref_name]
  if {$ref eq $::sram} {
    set kind sram
  } elseif {$ref eq $::block} {
    set kind slice
  } elseif {[string match ICG* $ref]} {
    set kind gate
  } else {
    set kind register
  }
  dict set ::kinds $cell_name $kind
  return $kind
}

proc classify {start end} {
  regexp {^(\w+):(.*)$} $start -> kind name
  set start $kind:[plain $name]
  regexp {^(\w+):(.*)$} $end -> kind name
  set end $kind:[plain $name]
  foreach {name from to} $::rows {
    if {$name eq $::dropped} continue
    if {[regexp $from $start] && [regexp $to $end]} { return $name }
  }
  return ""
}

progress "finding the worst $check path of every endpoint"
if {[catch {
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
} message]} {
  fail "the timer stopped: $message"
}
if {![llength $ends]} { fail "no timed path" }
progress "[llength $ends] endpoints"

foreach class $classes { dict set figures $class [list 0 1e30 0.0 0] }
set unclassified {}
set ranked {}
foreach end $ends {
  set slack [sta::time_sta_ui [$end slack]]
  if {$slack > 1e20} continue
  set start_pin [$end startpoint]
  set end_pin [$end pin]
  set start "[kind $start_pin]:[get_full_name $start_pin]"
  set finish "[kind $end_pin]:[get_full_name $end_pin]"
  set class [classify $start $finish]
  if {$class eq ""} {
    lappend unclassified "$start -> $finish"
    continue
  }
  lassign [dict get $figures $class] count worst total failing
  incr count
  set worst [expr {min($worst, $slack)}]
  if {$slack < 0} {
    set total [expr {$total + $slack}]
    incr failing
  }
  dict set figures $class [list $count $worst $total $failing]
  lappend ranked [list $slack $class $end $start $finish]
}
if {[llength $unclassified]} {
  foreach line [lrange $unclassified 0 19] { puts "grade paths: no class for $line" }
  fail "[llength $unclassified] endpoints fall in no class"
}

# Split a path into clocks, cells and wires
# A cell's delay runs from its input pin to its output pin, a wire's from a
# driver to the next input. The launch is the startpoint's clock pin, or
# for a port the reference register of its budget.
proc clock_pin {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {![llength $cell]} { return "" }
  lindex [get_pins -quiet -of_objects $cell -filter "is_clock == 1 && direction == input"] 0
}

proc launch_arrival {end} {
  if {$::stage eq "place"} { return 0.0 }
  set start [$end startpoint]
  if {[kind $start] eq "port"} {
    set pin $::reference
  } else {
    set pin [clock_pin $start]
    if {$pin eq ""} { return "" }
  }
  set edge [expr {$::side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]
  get_property $pin $edge
}

proc capture_arrival {end} {
  sta::time_sta_ui [$end target_clk_delay]
}

# Routed length of the net at a load pin, in um, where a database is read
proc wire_length {pin} {
  if {$::level eq "flat"} { return "" }
  set block [ord::get_db_block]
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} { return "" }
  set net [$block findNet [get_full_name $net]]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return "" }
  expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}
}

proc split_path {end} {
  set points [$end points]
  set cells {}
  set wires {}
  set previous ""
  foreach point $points {
    set pin [$point pin]
    set time [sta::time_sta_ui [$point arrival]]
    if {$previous ne ""} {
      lassign $previous before_pin before_time
      set delay [expr {$time - $before_time}]
      set name [get_full_name $pin]
      set before [get_full_name $before_pin]
      set same 0
      if {[string first / $name] >= 0 && [string first / $before] >= 0} {
        set same [expr {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name [get_cells -of_objects $before_pin]]}]
      }
      if {$same} {
        set cell [get_cells -of_objects $pin]
        lappend cells [list [get_full_name $cell] [get_property $cell ref_name] $delay]
      } else {
        lappend wires [list $before $name $delay [wire_length $pin]]
      }
    }
    set previous [list $pin $time]
  }
  set first [lindex $points 0]
  list [sta::time_sta_ui [$first arrival]] $cells $wires
}

proc sum {entries index} {
  tcl::mathop::+ 0.0 {*}[lmap entry $entries { lindex $entry $index }]
}

proc group {text} {
  regsub -all {\[\d+\]} [regsub {/[^/]+$} $text {}] {[*]}
}

# Write the report
set report [open $out w]
puts $report "grade paths $level $corner $check clk_core $period ps"
puts $report "part $top, $stage layout, parasitics $parasitics"
puts $report [format "mean clock %.1f ps over %d own registers, reference %s %.1f ps" $mean [llength $own] $reference_name $reference_time]
if {$all_mean ne ""} { puts $report [format "mean clock over all registers %.1f ps" $all_mean] }
puts $report ""
puts $report [format "%-30s %9s %9s %10s %8s" class endpoints "WNS ps" "TNS ps" failing]
set total_failing 0
set total_tns 0.0
foreach class $classes {
  lassign [dict get $figures $class] count worst total failing
  set shown [expr {$count ? [format %.1f $worst] : "-"}]
  puts $report [format "%-30s %9d %9s %10.1f %8d" $class $count $shown $total $failing]
  incr total_failing $failing
  set total_tns [expr {$total_tns + $total}]
}
set worst [lindex [lsort -real -index 0 $ranked] 0 0]
puts $report [format "%-30s %9d %9.1f %10.1f %8d" all [llength $ranked] $worst $total_tns $total_failing]

# Paths from the SRAM outputs
# Their endpoints are counted above under the class of their worst path,
# which starts at a register wherever the SRAM has slack to spare.
set macros [get_cells -quiet -hierarchical -filter "ref_name == $sram"]
if {[llength $macros]} {
  set outputs [get_pins -of_objects $macros -filter "direction == output"]
  set from_sram [find_timing_paths -from $outputs -path_delay $side -group_path_count 1000000 -endpoint_path_count 1]
  set count 0
  set least 1e30
  set total 0.0
  set failing 0
  foreach end $from_sram {
    set slack [sta::time_sta_ui [$end slack]]
    if {$slack > 1e20} continue
    incr count
    set least [expr {min($least, $slack)}]
    if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
  }
  if {!$count} { fail "no timed path from the outputs of [llength $macros] SRAMs" }
  puts $report [format "%-30s %9d %9.1f %10.1f %8d" "from the SRAM outputs" $count $least $total $failing]
}

# Worst paths from the inputs and to the outputs, whatever their class,
# as flat timing counts its port classes
puts $report ""
set registers [concat [all_registers -data_pins] [get_pins -quiet -hierarchical -filter "direction == input && is_clock == 0" \
  -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]]]
foreach {label from to} [list "input to register" [all_inputs -no_clocks] $registers "register to output" {} [all_outputs]] {
  if {$from eq ""} {
    set found [find_timing_paths -to $to -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  } else {
    set found [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  }
  set found [lsort -real -index 0 [lmap end $found { list [sta::time_sta_ui [$end slack]] $end }]]
  if {![llength $found]} { fail "no $label path" }
  foreach entry [lrange $found 0 2] {
    lassign $entry slack end
    set start "[kind [$end startpoint]]:[get_full_name [$end startpoint]]"
    set finish "[kind [$end pin]]:[get_full_name [$end pin]]"
    puts $report [format "%-18s %8.1f ps  %-26s %s -> %s" $label $slack [classify $start $finish] $start $finish]
  }
}

# Ten worst distinct paths
puts $report ""
puts $report "ten worst distinct paths"
puts $report [format "%8s  %-26s %6s %8s %8s %8s %8s %8s %6s  %s" "slack" class stages "cell" "wire" launch capture skew crpr "start -> end"]
set seen {}
set shown 0
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry slack class end start finish
  set key "[group $start] -> [group $finish]"
  if {[dict exists $seen $key]} continue
  dict set seen $key 1
  lassign [split_path $end] first cells wires
  set launch [launch_arrival $end]
  set capture [capture_arrival $end]
  set skew [expr {$launch eq "" ? "-" : [format %.1f [expr {$capture - $launch}]]}]
  set launch [expr {$launch eq "" ? "-" : [format %.1f $launch]}]
  puts $report [format "%8.1f  %-26s %6d %8.1f %8.1f %8s %8.1f %8s %6.1f  %s" $slack $class [llength $cells] \
    [sum $cells 2] [sum $wires 2] $launch $capture $skew [sta::time_sta_ui [$end check_crpr]] $key]
  if {[incr shown] == 10} break
}

# Failing endpoints by group
set groups {}
foreach entry $ranked {
  lassign $entry slack class end start finish
  if {$slack >= 0} continue
  set key [group $finish]
  if {![dict exists $groups $key]} { dict set groups $key [list $class 0 $slack [group $start]] }
  lassign [dict get $groups $key] class count least from
  dict set groups $key [list $class [incr count] [expr {min($least, $slack)}] $from]
}
if {[dict size $groups]} {
  puts $report ""
  puts $report "failing endpoints by group"
  dict for {key value} $groups {
    lassign $value class count least from
    puts $report [format "%8.1f %5d  %-26s %s, worst from %s" $least $count $class $key $from]
  }
}

# Split the worst path of a class into its parts
proc parts {title class {pattern .}} {
  set chosen ""
  foreach entry [lsort -real -index 0 $::ranked] {
    if {[lindex $entry 1] eq $class && [regexp $pattern [lindex $entry 3]]} { set chosen $entry; break }
  }
  puts $::report ""
  if {$chosen eq ""} {
    puts $::report "$title: no path"
    return
  }
  lassign $chosen slack class end start finish
  lassign [split_path $end] first cells wires
  set launch [launch_arrival $end]
  set capture [capture_arrival $end]
  set required [sta::time_sta_ui [$end data_required_time]]
  set arrival [sta::time_sta_ui [$end data_arrival_time]]
  set margin [sta::time_sta_ui [$end margin]]
  set crpr [sta::time_sta_ui [$end check_crpr]]
  puts $::report "$title: $start -> $finish"
  puts $::report [format "  %-34s %8.1f ps" "launch clock" $launch]
  if {[kind [$end startpoint]] eq "port"} {
    set budget [expr {[sta::time_sta_ui [[lindex [$end points] 0] arrival]] - $launch}]
    puts $::report [format "  %-34s %8.1f ps (budget and port driver)" "input delay" $budget]
  } else {
    puts $::report [format "  %-34s %8.1f ps" "clock to output" [expr {$first - $launch}]]
  }
  set shares {}
  set index 0
  foreach item $cells {
    lassign $item name ref delay
    if {$index == 0 && [kind [$end startpoint]] eq "port"} {
      set part "port buffer"
    } elseif {[string match hold* $name]} {
      set part "hold cell"
    } elseif {[regexp {^(BUF|INV|HB)} $ref]} {
      set part "buffer"
    } else {
      set part "logic"
    }
    incr index
    dict set shares $part [expr {[dict exists $shares $part] ? [dict get $shares $part] + $delay : $delay}]
    puts $::report [format "  %-34s %8.1f ps  %s (%s)" "cell $ref" $delay $name $part]
  }
  foreach item $wires {
    lassign $item from to delay length
    set label [expr {$length eq "" ? "wire" : [format "wire, %.1f um" $length]}]
    puts $::report [format "  %-34s %8.1f ps  %s -> %s" $label $delay $from $to]
  }
  dict for {part delay} $shares { puts $::report [format "  %-34s %8.1f ps" "cells, $part" $delay] }
  puts $::report [format "  %-34s %8.1f ps over %d cells" "cells" [sum $cells 2] [llength $cells]]
  puts $::report [format "  %-34s %8.1f ps over %d wires" "wires" [sum $wires 2] [llength $wires]]
  puts $::report [format "  %-34s %8.1f ps" "data arrival" $arrival]
  puts $::report [format "  %-34s %8.1f ps" "capture clock" $capture]
  foreach {label pin} [list "launch register" [clock_pin [$end startpoint]] "capture register" [clock_pin [$end pin]] \
                        "budget reference" $::reference] {
    if {$pin eq "" || [kind [$end startpoint]] ne "port" && $label eq "budget reference" && [kind [$end pin]] ne "port"} continue
    set mid [clock_mid $pin]
    if {$mid eq ""} continue
    puts $::report [format "  %-34s %8.1f ps (%+.1f ps against the mean)" "$label clock, mid" $mid [expr {$mid - $::mean}]]
  }
  puts $::report [format "  %-34s %8.1f ps" "reconvergence credit" $crpr]
  if {$::side eq "max"} {
    set uncertainty [expr {$::period + $capture + $crpr - $margin - $required}]
  } else {
    set uncertainty [expr {$required - $capture - $crpr - $margin}]
  }
  puts $::report [format "  %-34s %8.1f ps" "uncertainty" $uncertainty]
  puts $::report [format "  %-34s %8.1f ps" "library $::check or output delay" $margin]
  puts $::report [format "  %-34s %8.1f ps" "data required" $required]
  puts $::report [format "  %-34s %8.1f ps" "slack" $slack]
}

switch $level {
  slice {
    parts "worst input path" "input ports"
    parts "worst output path" "output ports"
  }
  top {
    parts "worst header input path" "header inputs"
    parts "worst ownership decode path" "header inputs" {^port:hdr_in_(meta|valid)}
    parts "worst header count enable path" "configuration and counters" {^port:hdr_in_valid}
    parts "worst header output path" "header outputs"
  }
  flat {
    parts "worst header input path" "header inputs"
    parts "worst ownership decode path" "header inputs" {^port:hdr_in_(meta|valid)}
    parts "worst header count enable path" "configuration and counters" {^port:hdr_in_valid}
    parts "worst header output path" "header outputs"
    parts "worst path into a slice" "T1 to slice registers"
  }
}

# Clock of T0 against the means
if {$level ne "slice"} {
  set times {}
  foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
    if {![regexp {^u_ingress\.input_} [plain [get_full_name $pin]]]} continue
    set time [clock_mid $pin]
    if {$time ne ""} { lappend times $time }
  }
  if {![llength $times]} { fail "no T0 register has a clock arrival" }
  set times [lsort -real $times]
  puts $report ""
  puts $report [format "T0 clock %.1f to %.1f ps, mean %.1f ps over %d registers; %.1f ps against the own mean" \
    [lindex $times 0] [lindex $times end] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]]
}
# LVT cells by the class of their worst path
# Only where GRADE_LVT is 1, at setup, for a level's own cells (a slice's
# cells are not the top's). A hold buffer is named hold* by the repair; a
# cell with no constrained path through its output, such as a clock tree
# buffer, counts as untimed. Each other LVT cell takes the class of the
# worst path through its output and that path's slack.
if {[setting LVT 0] == 1} {
  if {$level eq "flat" || $side ne "max"} { fail "GRADE_LVT needs a slice or top run at SS" }
  set lvt {}
  set traced 0
  foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {![string match *_L $ref] || [string match FILLER* $ref] || [string match TAPCELL* $ref]} continue
    set name [get_full_name $cell]
    set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[string match hold* $name]} {
      set class "hold buffers"
      set slack ""
    } elseif {![llength $output]} {
      set class "no output"
      set slack ""
    } else {
      if {[catch {set paths [find_timing_paths -through [lindex $output 0] -path_delay max -group_path_count 1]} message]} {
        fail "the timer stopped tracing $name: $message"
      }
      if {![llength $paths]} {
        set class "untimed (clock tree and ties)"
        set slack ""
      } else {
        set path [lindex $paths 0]
        set slack [sta::time_sta_ui [$path slack]]
        set start_pin [$path startpoint]
        set end_pin [$path pin]
        set class [classify "[kind $start_pin]:[get_full_name $start_pin]" "[kind $end_pin]:[get_full_name $end_pin]"]
        if {$class eq ""} { fail "no class for the worst path through $name" }
      }
    }
    incr traced
    if {![dict exists $lvt $class]} { dict set lvt $class {} }
    dict lappend lvt $class $slack
  }
  if {!$traced} { fail "no LVT cell to trace" }
  puts $report ""
  puts $report "LVT cells by the class of their worst path ($traced cells)"
  puts $report [format "%-34s %6s %9s %9s %6s" class cells worst median "<10%"]
  foreach class [lsort [dict keys $lvt]] {
    set slacks [lsort -real [lsearch -all -inline -not -exact [dict get $lvt $class] ""]]
    set count [llength [dict get $lvt $class]]
    if {[llength $slacks]} {
      set near [llength [lmap value $slacks { if {$value < 0.1 * $period} { set value } else continue }]]
      puts $report [format "%-34s %6d %9.1f %9.1f %6d" $class $count [lindex $slacks 0] \
        [lindex $slacks [expr {[llength $slacks] / 2}]] $near]
    } else {
      puts $report [format "%-34s %6d %9s %9s %6s" $class $count - - -]
    }
  }
  progress "$traced LVT cells traced"
}
close $report

set stream [open $out]
puts [read $stream]
close $stream
puts [format "PASS grade paths %s %s %s %d ps: %d endpoints in %d classes, worst %.1f ps, %d failing" \
  $level $corner $check $period [llength $ranked] [llength $classes] $worst $total_failing]
