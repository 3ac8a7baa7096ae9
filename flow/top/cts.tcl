# Top clock trees

source $::env(FLOW_COMMON)/open.tcl

set block [ord::get_db_block]
set reports [setting REPORTS]

# Price clock wires as the layer they run on, not the platform's average
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

# Split clock gates that span the band
# A gate whose registers lie along much of the band needs a deep tree of its
# own below it, so it is clocked that much ahead of the registers and its
# enable has that much less of the cycle. The registers are binned by x in
# steps of GATE_SPAN, and each bin gets a copy of the gate, placed among its
# registers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set span [expr {round([setting GATE_SPAN] * $dbu)}]
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[sta::is_clock [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]} { lappend gates [list $inst $iterm] }
  }
}
foreach entry $gates {
  lassign $entry gate output
  set net [$output getNet]
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    dict lappend groups [expr {[lindex [centre [[$iterm getInst] getBBox]] 0] / $span}] $iterm
  }
  if {[dict size $groups] < 2} continue
  set kept [lindex [lsort -integer [dict keys $groups]] 0]
  dict for {bin sinks} $groups {
    set copy $gate
    if {$bin != $kept} {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_split$bin"]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set copy_net [odb::dbNet_create $block "[$net getName]_split$bin"]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    set x 0
    set y 0
    foreach iterm $sinks {
      lassign [centre [[$iterm getInst] getBBox]] sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
    $copy setPlacementStatus PLACED
  }
  puts "cts: [$gate getName] split into [dict size $groups] copies"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Build the core and ring trees
# The slices' clock pins are sinks of the core tree. The slice Liberty states
# the slice's own insertion delay (min and max_clock_tree_path), and the
# builder feeds each pin that much ahead of the band's registers, so that
# the registers on both sides of the slice ports are clocked together.
# Take the slice clock pins off the core clock
# Balanced against their Liberty insertion, the slice pins had the builder
# delay the whole register tree behind a deep branch to them: the registers
# came at 567 to 600 ps with the pins on the tree, and at 450 to 477 ps
# without. They go back on the built tree below.
set slice_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk_core]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lappend slice_clocks $iterm
  $iterm disconnect
}
puts "cts: [llength $slice_clocks] slice clock pins taken off the clock"

clock_tree_synthesis -root_buf [setting CTS_ROOT_BUFFER] -buf_list [setting CTS_BUFFERS] \
  -max_skew [setting CTS_MAX_SKEW] {*}[setting CTS_TREE_ARGS]

# Give every clock a tree
# A clock of ten registers or fewer can stay on its port net, which counts
# as no tree at sign-off. Such a net gets one buffer.
foreach clock [all_clocks] {
  set net [$block findNet [get_full_name [lindex [get_property $clock sources] 0]]]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} { incr sinks }
  }
  if {$sinks} {
    set name [get_name $clock]_root
    insert_buffer -net [$net getName] -buffer_cell [setting CTS_ROOT_BUFFER] -buffer_name $name -net_name $name
    puts "cts: [get_name $clock] drove $sinks registers from its port, now through one buffer"
  }
}
detailed_placement

# Time the trees with the port budgets on their mean arrival
set ::clock_tree_built 1
read_sdc [setting SDC]
estimate_parasitics -placement

hook slice_clock

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no arrival at [get_full_name $pin]" }
  list $early $late
}

# Delay each slice's clock to the middle of the top's registers
# The tree builder balances a slice pin against its Liberty insertion only
# coarsely. Each slice pin gets delay cells until the middle of the slice's
# registers, SLICE_REGISTER_SPAN / 2 before its max_clock_tree_path, is
# clocked with the middle of the top's registers. Every cell of
# SLICE_CLOCK_CELLS is tried in turn at the pin, and the one that leaves the
# pin closest to its aim stays. Another cell follows while the pin is short by
# more than SLICE_CLOCK_TOLERANCE. The derates are off meanwhile, as in the
# flat timing check.
unset_timing_derate
lassign [register_window clk_core] earliest latest
set middle [expr {($earliest + $latest) / 2}]
set tolerance [setting SLICE_CLOCK_TOLERANCE]
set half_span [expr {[setting SLICE_REGISTER_SPAN] / 2.0}]
set cells [lmap name [setting SLICE_CLOCK_CELLS] { get_lib_cells */$name }]

# Feed each slice clock pin through a spine of its own
# The pins lie up to 210 um from the root buffer along the band, where the
# register tree is several levels deep. Each pin gets a chain of
# SLICE_SPINE_CELL buffers from the root net, the first beside the root
# buffer, one more every SLICE_SPINE_STEP um along the band and the last at
# the pin, so that it arrives ahead of the registers by the slice's
# insertion. The root net then carries no long wire, and the pin gets a
# sharp edge, since the slice's insertion grows with the slew at its pin.
# The delay cells below make up what the spine leaves short.
set port_net [[$block findBTerm clk_core] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { set root [$iterm getInst] }
}
lassign [centre [$root getBBox]] root_x root_y
set spine_master [[ord::get_db] findMaster [setting SLICE_SPINE_CELL]]

# The spines start from a root cell of their own beside the tree's root
# buffer, so that they skip the root buffer's load
set spine_root [odb::dbInst_create $block $spine_master clk_core_spine_root]
[$spine_root findITerm A] connect $port_net
set root_net [odb::dbNet_create $block clk_core_spine_root_net]
$root_net setSigType CLOCK
[$spine_root findITerm Y] connect $root_net
$spine_root setLocation $root_x $root_y
$spine_root setPlacementStatus PLACED
set step [expr {[setting SLICE_SPINE_STEP] * $dbu}]
set spines {}
foreach iterm $slice_clocks {
  set inst [$iterm getInst]
  set number [regsub -all {[^0-9]} [$inst getName] {}]
  lassign [centre [$iterm getBBox]] pin_x pin_y
  set count [expr {int(ceil(abs($pin_x - $root_x) / double($step))) + 1}]
  set net $root_net
  set cells_of_spine {}
  for {set index 1} {$index <= $count} {incr index} {
    set name "slice${number}_clock_spine$index"
    set buffer [odb::dbInst_create $block $spine_master $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$root_x + ($pin_x - $root_x) * ($index - 1) / ($count - 1)}] \
      [expr {$index == $count ? $pin_y : $root_y}]
    $buffer setPlacementStatus PLACED
    lappend cells_of_spine $buffer
  }
  $iterm connect $net
  dict set spines $iterm $cells_of_spine
  puts "cts: [$inst getName] fed through $count spine cells"
}
global_connect
detailed_placement
estimate_parasitics -placement

# Slow the register tree where a spine comes late
# A far slice's spine can bring its pin later than its aim. The tree's root
# buffer then takes the size of SLICE_CLOCK_CELLS that delays the registers
# nearest that lateness, and the register window is taken again.
proc lateness {} {
  set late 0.0
  foreach iterm $::slice_clocks {
    set inst [$iterm getInst]
    set lib [lsearch -inline -glob [setting LIBS] */[[$inst getMaster] getName]*.lib]
    set pin [get_pins [$inst getName]/clk_core]
    set aim [expr {$::middle - [insertion $lib max_clock_tree_path [get_property $pin slew_max]] + $::half_span}]
    set late [expr {max($late, [get_property $pin arrival_max_rise] - $aim)}]
  }
  return $late
}
set late [lateness]
if {$late > $tolerance} {
  set root_cell [get_cells [$root getName]]
  set original [get_property $root_cell ref_name]
  set best [list $original $late]
  foreach cell $cells {
    replace_cell $root_cell $cell
    estimate_parasitics -placement
    lassign [register_window clk_core] earliest latest
    set shift [expr {($earliest + $latest) / 2 - $middle}]
    if {abs($shift - $late) < [lindex $best 1]} { set best [list [get_name $cell] [expr {abs($shift - $late)}]] }
  }
  replace_cell $root_cell [lindex [get_lib_cells */[lindex $best 0]] 0]
  detailed_placement
  estimate_parasitics -placement
  lassign [register_window clk_core] earliest latest
  set middle [expr {($earliest + $latest) / 2}]
  puts [format "cts: root buffer %s for a spine %.1f ps late, registers now from %.1f to %.1f ps, %.1f ps late" \
    [lindex $best 0] $late $earliest $latest [lateness]]
}

# Weaken the spines that come early
# A near slice's spine brings its pin ahead of its aim, and delay cells would
# then make up the difference. Each spine instead takes the weakest cell of
# SLICE_SPINE_WEAKER (weakest first) that still brings its pin no later than
# its aim plus SLICE_CLOCK_TOLERANCE, which saves clock power in the spine and
# in the delay cells. The far spines keep SLICE_SPINE_CELL.
proc pin_aim {iterm} {
  set inst [$iterm getInst]
  set lib [lsearch -inline -glob [setting LIBS] */[[$inst getMaster] getName]*.lib]
  set pin [get_pins [$inst getName]/clk_core]
  expr {$::middle - [insertion $lib max_clock_tree_path [get_property $pin slew_max]] + $::half_span}
}
proc pin_late {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/clk_core]
  expr {[get_property $pin arrival_max_rise] - [pin_aim $iterm]}
}
dict for {iterm spine} $spines {
  if {[pin_late $iterm] > $tolerance} continue
  set kept [setting SLICE_SPINE_CELL]
  foreach name [setting SLICE_SPINE_WEAKER] {
    foreach buffer $spine { $buffer swapMaster [[ord::get_db] findMaster $name] }
    estimate_parasitics -placement
    if {[pin_late $iterm] <= $tolerance} { set kept $name; break }
  }
  foreach buffer $spine { $buffer swapMaster [[ord::get_db] findMaster $kept] }
  estimate_parasitics -placement
  puts [format "cts: %s spine of %s, pin %.1f ps from its aim" [[$iterm getInst] getName] $kept [pin_late $iterm]]
}
detailed_placement
estimate_parasitics -placement

set delayed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set lib [lsearch -inline -glob [setting LIBS] */[$master getName]*.lib]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set chosen {}
    while {[llength $chosen] < [setting SLICE_CLOCK_BUFFERS]} {
      set aim [expr {$middle - [insertion $lib max_clock_tree_path [get_property $pin slew_max]] + $half_span}]
      set before [get_property $pin arrival_max_rise]
      if {$aim - $before <= $tolerance} break
      set name "slice[regsub -all {[^0-9]} [$inst getName] {}]_clock_delay[expr {[llength $chosen] + 1}]"
      insert_buffer -load_pins [list $pin] -buffer_cell [lindex $cells 0] -buffer_name $name -net_name $name
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
      set best ""
      foreach cell $cells {
        replace_cell $buffer $cell
        estimate_parasitics -placement
        set miss [expr {abs($aim - [get_property $pin arrival_max_rise])}]
        if {$best eq "" || $miss < [lindex $best 1]} { set best [list $cell $miss] }
      }
      # Take the cell out again where even the best one overshoots further
      if {[lindex $best 1] >= abs($aim - $before)} {
        remove_buffers [list [get_full_name $buffer]]
        estimate_parasitics -placement
        break
      }
      replace_cell $buffer [lindex $best 0]
      estimate_parasitics -placement
      lappend chosen [get_name [lindex $best 0]]
    }
    lappend delayed [format "%-26s %-40s pin at %.1f ps, aim %.1f ps" [$inst getName] [join $chosen " "] \
      [get_property $pin arrival_max_rise] $aim]
  }
}
read_sdc [setting SDC]
detailed_placement
estimate_parasitics -placement
puts [format "cts: top registers clocked from %.1f to %.1f ps, middle %.1f ps" $earliest $latest $middle]
puts [join $delayed \n]

# Report each slice's clock against the band's registers
# The lead is the registers' mean arrival less the pin's. It should equal
# the slice's insertion delay, which lies between its min and max tree path.
set mean [mean_clock_arrival clk_core]
set lines [list [format "clk_core registers: mean arrival %.1f ps" $mean] \
  [format "%-26s %8s %8s %8s %10s %10s" slice early late lead "tree min" "tree max"]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set lib [lsearch -inline -glob [setting LIBS] */[$master getName]*.lib]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    lassign [arrival $pin] early late
    set slew [get_property $pin slew_max]
    set tree {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
      set value [insertion $lib $kind $slew]
      lappend tree [expr {$value eq "" ? "none" : [format %.1f $value]}]
    }
    lappend lines [format "%-26s %8.1f %8.1f %8.1f %10s %10s" [$inst getName] $early $late \
      [expr {$mean - ($early + $late) / 2}] {*}$tree]
  }
}
set file [open $reports/cts_slice_clocks.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Time the trees
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -include_internal_latency -digits 1 > $reports/cts_skew_slices.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_worst_slack -min -digits 1 > $reports/cts_hold.txt
report_tns -max -digits 1 > $reports/cts_tns.txt
report_checks -path_delay max -group_path_count 20 -format summary -digits 1 > $reports/cts_worst.txt
foreach file {cts_skew cts_skew_slices cts_wns cts_hold cts_tns} {
  set channel [open $reports/$file.txt]
  puts -nonewline [read $channel]
  close $channel
}

hook cts

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
