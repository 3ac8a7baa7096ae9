# Clock tree

source $::env(FLOW_COMMON)/open.tcl

set block [ord::get_db_block]
set reports [setting REPORTS]

# Price clock wires as the layer they run on, not the platform's average
set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

# Take the SRAM clock pins off the clock
# The tree builder would give the macros a tree of their own, clocked apart
# from the registers. They go back on a leaf of the register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [setting MACRO_CLOCK_PINS] {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock"

# Build the tree
clock_tree_synthesis -root_buf [setting CTS_ROOT_BUFFER] -buf_list [setting CTS_BUFFERS] \
  -max_skew [setting CTS_MAX_SKEW]

# Find the leaf buffers of the free clock
# A leaf buffer drives register clock pins. Only nets reached from the clock
# port through buffers count, since the SRAMs run on the free clock and not
# behind a clock gate. Each leaf buffer is kept with the net that feeds it.
proc driver {net} {
  foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}
proc centre {box} { list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] }

set leaf_feeds {}
set front [lsort -unique [lmap entry $macro_clocks { $block findNet [lindex $entry 1] }]]
set seen {}
while {[llength $front]} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
      if {[$out getNet] ne "NULL"} { lappend front [$out getNet] }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  set source [driver $net]
  if {$registers && $source ne "NULL" && [[$source getInst] findITerm A] ne "NULL"} {
    lappend leaf_feeds [list [[[$source getInst] findITerm A] getNet] {*}[centre [[$source getInst] getBBox]]]
  }
}
if {![llength $leaf_feeds]} { error "cts: the free clock has no leaf buffer" }
puts "cts: [llength $leaf_feeds] leaf buffers on the free clock"

# Hang the SRAMs on the register tree
# An SRAM clock pin loads some forty times a register, so no register leaf
# can take it. Each SRAM gets a leaf buffer of its own just below its clock
# pins, and one trunk buffer in the middle of the row drives all of them, so
# that the SRAM clocks stay together and load the register tree at one input.
# The trunk is first fed from the net that feeds the nearest leaf buffer of
# the free clock.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_master [[ord::get_db] findMaster [setting MACRO_CLOCK_BUFFER]]
proc nearest_feed {x y} {
  set best ""
  foreach leaf $::leaf_feeds {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} { set best $net; set best_distance $distance }
  }
  return $best
}

set trunk_net [odb::dbNet_create $block clkbuf_macro_trunk_net]
$trunk_net setSigType CLOCK
set by_macro {}
foreach entry $macro_clocks { dict lappend by_macro [[lindex $entry 0] getInst] [lindex $entry 0] }
set buffers {}
set sum_x 0
dict for {inst pins} $by_macro {
  lassign [centre [[lindex $pins 0] getBBox]] x pin_y
  set y [expr {[[$inst getBBox] yMin] - round([setting SRAM_HALO] * $dbu) - $row_height}]
  set name "clkbuf_macro_[dict size $buffers]"
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $trunk_net
  [$buffer findITerm Y] connect $net
  foreach iterm $pins { $iterm connect $net }
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  dict set buffers $buffer $pins
  set sum_x [expr {$sum_x + $x}]
}
set trunk_sizes [setting MACRO_CLOCK_TRUNK_BUFFERS]
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $trunk_sizes 0]] clkbuf_macro_trunk]
set trunk_x [expr {$sum_x / [dict size $buffers]}]
set trunk_y [expr {$y - $row_height}]
[$trunk findITerm A] connect [nearest_feed $trunk_x $trunk_y]
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
global_connect
detailed_placement

# Move the trunk's feed up or down the tree to set the SRAM clock
# The aim is the mean arrival at the registers, less MACRO_CLOCK_LEAD, for
# the mean arrival at the SRAM clock pins. Every tree net of the free clock
# within MACRO_CLOCK_REACH of the trunk buffer is tried as its feed, and then
# every size of MACRO_CLOCK_TRUNK_BUFFERS on the feed that came nearest,
# within the slew limit at the SRAM leaf buffers.
proc arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}
proc net_arrival {net} { arrival [get_pins [[[driver $net] getInst] getName]/Y] }
proc iterm_pin {iterm} { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
proc sram_arrival {} {
  set sum 0.0
  set count 0
  dict for {buffer pins} $::buffers {
    foreach iterm $pins { set sum [expr {$sum + [arrival [iterm_pin $iterm]]}]; incr count }
  }
  expr {$sum / $count}
}
proc trunk_slew {} {
  set worst 0.0
  dict for {buffer pins} $::buffers {
    set worst [expr {max($worst, [get_property [get_pins [$buffer getName]/A] slew_max_rise])}]
  }
  return $worst
}

# The port budgets count from the mean arrival at the registers once the
# tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc [setting SDC]
estimate_parasitics -placement
set mean [mean_clock_arrival [get_name [lindex [all_clocks] 0]]]
set aim [expr {$mean - [setting MACRO_CLOCK_LEAD]}]
set feeds {}
foreach name [dict keys $seen] {
  set source [driver [$block findNet $name]]
  if {$source ne "NULL" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    lappend feeds [$block findNet $name]
  }
}

# Try the feeds
set reach [expr {[setting MACRO_CLOCK_REACH] * $dbu}]
lassign [centre [$trunk getBBox]] x y
set input [$trunk findITerm A]
set best [$input getNet]
set best_miss ""
foreach net $feeds {
  lassign [centre [[[driver $net] getInst] getBBox]] feed_x feed_y
  if {abs($feed_x - $x) + abs($feed_y - $y) > $reach} continue
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  set miss [expr {abs([sram_arrival] - $aim)}]
  if {$best_miss eq "" || $miss < $best_miss} { set best $net; set best_miss $miss }
}
$input disconnect
$input connect $best

# Try the sizes
set best_size ""
foreach name $trunk_sizes {
  $trunk swapMaster [[ord::get_db] findMaster $name]
  estimate_parasitics -placement
  if {[trunk_slew] > [setting MACRO_CLOCK_SLEW]} continue
  set miss [expr {abs([sram_arrival] - $aim)}]
  if {$best_size eq "" || $miss < $best_size_miss} { set best_size $name; set best_size_miss $miss }
}
if {$best_size eq ""} { error "cts: no size of MACRO_CLOCK_TRUNK_BUFFERS keeps the SRAM trunk within the slew limit" }
$trunk swapMaster [[ord::get_db] findMaster $best_size]

# Trim each leaf
# The trunk sets the SRAMs' mean arrival, but the leaves differ by their
# wires to the trunk. Each leaf buffer then takes the size of
# MACRO_CLOCK_LEAF_BUFFERS whose mean arrival at its own SRAM's clock pins
# comes nearest the aim, within MACRO_CLOCK_PIN_SLEW at those pins and
# MACRO_CLOCK_SLEW on the trunk. Two passes
# let each leaf see its neighbours' final sizes on the trunk net.
proc leaf_arrival {pins} {
  set sum 0.0
  foreach iterm $pins { set sum [expr {$sum + [arrival [iterm_pin $iterm]]}] }
  expr {$sum / [llength $pins]}
}
proc leaf_slew {pins} {
  set worst 0.0
  foreach iterm $pins { set worst [expr {max($worst, [get_property [iterm_pin $iterm] slew_max_rise])}] }
  return $worst
}
estimate_parasitics -placement
foreach pass {1 2} {
  dict for {buffer pins} $buffers {
    set best_leaf ""
    foreach name [setting MACRO_CLOCK_LEAF_BUFFERS] {
      $buffer swapMaster [[ord::get_db] findMaster $name]
      estimate_parasitics -placement
      puts [format "cts: pass %d %s as %s: arrival %.1f ps against %.1f ps, slew %.1f ps at the SRAM, %.1f ps on the trunk" \
        $pass [$buffer getName] $name [leaf_arrival $pins] $aim [leaf_slew $pins] [trunk_slew]]
      if {[leaf_slew $pins] > [setting MACRO_CLOCK_PIN_SLEW] || [trunk_slew] > [setting MACRO_CLOCK_SLEW]} continue
      set miss [expr {abs([leaf_arrival $pins] - $aim)}]
      if {$best_leaf eq "" || $miss < $best_leaf_miss} { set best_leaf $name; set best_leaf_miss $miss }
    }
    if {$best_leaf eq ""} { error "cts: no size of MACRO_CLOCK_LEAF_BUFFERS keeps [$buffer getName] within the slew limit" }
    $buffer swapMaster [[ord::get_db] findMaster $best_leaf]
  }
}

estimate_parasitics -placement
set lines [list [format "registers: mean clock arrival %.1f ps, SRAM aim %.1f ps" $mean $aim] \
  [format "trunk %s from %s, arrival %.1f ps at the trunk net's sinks" $best_size [$best getName] [net_arrival $trunk_net]]]
dict for {buffer pins} $buffers {
  foreach iterm $pins {
    set pin [iterm_pin $iterm]
    lappend lines [format "%-50s %-6s %-16s %-20s arrival %5.1f ps, lead %5.1f ps, slew %5.1f ps" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] [$buffer getName] [[$buffer getMaster] getName] [arrival $pin] [expr {$mean - [arrival $pin]}] \
      [get_property $pin slew_max_rise]]
  }
}
set file [open $reports/cts_macro_clocks.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# Time the tree
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_worst_slack -max -digits 1 > $reports/cts_wns.txt
report_worst_slack -min -digits 1 > $reports/cts_hold.txt
report_tns -max -digits 1 > $reports/cts_tns.txt
foreach file {cts_skew cts_wns cts_hold cts_tns} {
  set channel [open $reports/$file.txt]
  puts -nonewline [read $channel]
  close $channel
}

hook cts

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
