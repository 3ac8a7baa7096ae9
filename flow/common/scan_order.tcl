# Scan chain order along the clock tree

set ::clock_tree_built 1
source $::env(FLOW_COMMON)/corners.tcl
source $::env(FLOW_COMMON)/scan.tcl

set_wire_rc -clock -layer [setting CLOCK_WIRE_LAYER]
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set scan_master [lindex [setting SCAN_SWAP] 1]
set reports [setting REPORTS]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# The scan input that a net drives, directly or through buffers and
# inverters, or NULL at the chain's end
proc next_scan_input {net} {
  set found {}
  set front [list $net]
  while {[llength $front]} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq [setting SCAN_DATA] && [string match "$::scan_master*" $master]} {
        lappend found $iterm
      } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend front [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} { error "scan order: [$net getName] reaches [llength $found] scan inputs" }
  if {[llength $found]} { return [lindex $found 0] }
  return NULL
}

# Trace each chain from its scan input port
set chains {}
foreach {clock count first_bit} [setting SCAN_CHAINS] {
  for {set bit $first_bit} {$bit < $first_bit + $count} {incr bit} {
    set port [$block findBTerm "[setting SCAN_IN]\[$bit\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan order: no net on scan input $bit" }
    set flops {}
    set net [$port getNet]
    while {[set scan_input [next_scan_input $net]] ne "NULL"} {
      set flop [$scan_input getInst]
      lappend flops $flop
      set net [[$flop findITerm [setting SCAN_OUTPUT]] getNet]
      if {$net eq "NULL"} { error "scan order: [$flop getName] drives nothing" }
      if {[llength $flops] > [setting SCAN_MAX_LENGTH]} { error "scan order: chain $bit is longer than the limit" }
    }
    if {[llength $flops] < 2} { error "scan order: chain $bit has [llength $flops] flops" }
    dict set chains $bit [list $clock $flops]
  }
}

# Scan inputs that miss the hold margin, and the length of every hop
proc chain_figures {} {
  set misses 0
  set length 0.0
  dict for {bit entry} $::chains {
    set previous ""
    foreach flop [lindex $entry 1] {
      set slack [get_property [get_pins [$flop getName]/[setting SCAN_DATA]] slack_min]
      if {$slack < [setting HOLD_MARGIN]} { incr misses }
      if {$previous ne ""} {
        lassign [centre $previous] x0 y0
        lassign [centre $flop] x1 y1
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $flop
    }
  }
  list $misses $length
}
set before [chain_figures]

# Write each flop with its leaf net and the late clock arrival at the slow corner
set folder [file join [file dirname [setting STAGE_OUT]] scan_order]
file mkdir $folder
set channel [open $folder/flops.txt w]
dict for {bit entry} $chains {
  foreach flop [lindex $entry 1] {
    set clock_net [[$flop findITerm CLK] getNet]
    set arrival [get_property [get_pins [$flop getName]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { error "scan order: [$flop getName] has no clock arrival" }
    puts $channel [format "%d %s %.3f %.3f %s %.2f" $bit [$flop getName] {*}[centre $flop] [$clock_net getName] $arrival]
  }
}
close $channel

# Order the flops between each chain's ends
exec python3 [file join [setting FLOW_COMMON] scan_order.py] $folder/flops.txt $folder/order.txt \
  --cost [setting SCAN_SKEW_COST] --allowance [setting SCAN_SKEW_ALLOWANCE] >@ stdout

set order {}
set channel [open $folder/order.txt]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line " "] bit name
  dict lappend order $bit [$block findInst $name]
}
close $channel

# Stitch the chains again
# The first flop keeps its scan input port and the last its scan output
# buffer, so only the hops between them change.
set report {}
dict for {bit entry} $chains {
  lassign $entry clock flops
  set ordered [dict get $order $bit]
  if {[llength $ordered] != [llength $flops] || [lindex $ordered 0] ne [lindex $flops 0]
      || [lindex $ordered end] ne [lindex $flops end]} {
    error "scan order: chain $bit came back with other flops or ends"
  }
  # Take off the old hops
  set old_nets {}
  foreach flop [lrange $flops 1 end] {
    set iterm [$flop findITerm [setting SCAN_DATA]]
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }

  set previous [lindex $ordered 0]
  foreach flop [lrange $ordered 1 end] {
    [$flop findITerm [setting SCAN_DATA]] connect [[$previous findITerm [setting SCAN_OUTPUT]] getNet]
    set previous $flop
  }
  dict set chains $bit [list $clock $ordered]

  # Remove the buffers that only the old hops used
  # Every flop output drives a scan input or the scan output again by now,
  # so the sweep stops at the flops.
  foreach net [lsort -unique $old_nets] {
    set buffered 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
    }
    if {$buffered} { sweep $net }
  }
  lappend report [format "%-10s %-12s %5d  %s .. %s" $clock "chain $bit" [llength $ordered] \
    [[lindex $ordered 0] getName] [[lindex $ordered end] getName]]
}

estimate_parasitics -placement
set after [chain_figures]
set summary [format "scan order: scan inputs under the %s ps hold margin %d -> %d, hop length %.0f -> %.0f um" \
  [setting HOLD_MARGIN] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
puts $summary
set channel [open $reports/scan_order.txt w]
puts $channel $summary
close $channel

set channel [open [setting SCAN_REPORT] w]
puts $channel [join $report \n]
close $channel

hook scan_order

write_db [setting STAGE_OUT]
write_def [file rootname [setting STAGE_OUT]].def
