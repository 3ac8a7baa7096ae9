# Timing views against the routed block

set heading ""
proc fail {text} {
  puts "FAIL view check$::heading: $text"
  exit 1
}

# Read VIEW_NAME of the environment into the variable name
proc read_settings {names} {
  foreach name $names {
    if {![info exists ::env(VIEW_$name)] || $::env(VIEW_$name) eq ""} { fail "VIEW_$name is not set" }
    set ::[string tolower $name] $::env(VIEW_$name)
  }
}

read_settings {SIDE LEVEL CORNER LIBS SDC MODE OUT CLOCK_SLEW DATA_SLEW}
set heading " $level $corner"
if {$side eq "layout"} {
  read_settings {NETLIST SPEF}
  set inputs [list $netlist $spef]
} elseif {$side eq "model"} {
  read_settings {MODEL AGAINST TOLERANCE}
  set inputs [list $model $against]
} else {
  fail "VIEW_SIDE is layout or model, not '$side'"
}
set clocked {}
if {[info exists ::env(VIEW_CLOCKED)]} { set clocked $::env(VIEW_CLOCKED) }

# Check that every input exists
set missing {}
foreach file [concat $libs $inputs [list $sdc]] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  foreach file $missing { puts "view check: missing $file" }
  fail "[llength $missing] input(s) missing, first [lindex $missing 0]"
}
file mkdir $out

# Write a netlist that holds the model alone, with a port for each pin
proc write_holder {model_cell name file} {
  set widths {}
  set directions {}
  set ports [$model_cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [sta::liberty_port_direction $port]
    if {$direction ni {input output}} continue
    set bit [$port name]
    if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)\[(\d+)\]$} $bit -> bus index]} {
      dict lappend widths $bus $index
      dict set directions $bus $direction
    } elseif {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $bit]} {
      dict set widths $bit {}
      dict set directions $bit $direction
    } else {
      error "model pin '$bit' has a name that the netlist cannot carry"
    }
  }
  $ports finish
  set channel [open $file w]
  puts $channel "module $name ([join [dict keys $widths] {, }]);"
  dict for {port indices} $widths {
    set range ""
    if {[llength $indices]} {
      set indices [lsort -integer $indices]
      set range "\[[lindex $indices end]:[lindex $indices 0]\] "
    }
    puts $channel "  [dict get $directions $port] $range$port;"
  }
  set pins [lmap port [dict keys $widths] { format ".%s(%s)" $port $port }]
  puts $channel "  [$model_cell name] model ([join $pins {, }]);"
  puts $channel "endmodule"
  close $channel
}

if {[catch {
  # Read the corner's libraries and the design
  puts "view check: $level $corner, $side side, reading [llength $libs] libraries"
  foreach lib $libs { read_liberty $lib }
  if {$side eq "layout"} {
    puts "view check: reading $netlist and $spef"
    read_verilog $netlist
    link_design $level
    read_spef $spef

    # Check that the parasitics reach every port that is wired
    set bare {}
    foreach port [get_ports *] {
      set net [get_nets -quiet -of_objects $port]
      if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} continue
      if {[get_property $net wire_capacitance] <= 0} { lappend bare [get_full_name $port] }
    }
    if {[llength $bare]} { error "the nets of [llength $bare] ports have no parasitics, such as [lindex $bare 0]" }
  } else {
    puts "view check: reading $model"
    read_liberty $model
    set model_cell [lindex [get_lib_cells -quiet */$level] end]
    if {$model_cell eq "" || [get_full_name $model_cell] ne "[file rootname [file tail $model]]/$level"} {
      error "$model holds no cell $level"
    }
    set holder [file join $out holder.v]
    write_holder $model_cell ${level}_holder $holder
    read_verilog $holder
    link_design ${level}_holder
  }

  # Apply the view's constraints in its mode
  # The clock tree flag stays unset while they are read, so that the port
  # delays count from the clock port. With it set, at_mean_arrival would hang
  # them on a register clock pin inside the layout, which the model lacks.
  set ::env(SIGNOFF_MODE) $mode
  puts "view check: reading $sdc in the mode $::env(SIGNOFF_MODE)"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Time the listed inputs as clocked paths on both sides. A model cannot
  # carry a bound that ignores clock latency, such as the set_max_delay on
  # the top's resets, because its arcs count from its clock pin.
  # A port listed with two clocks, such as a reset that enters both
  # domains, is timed against both, each only into its own domain, as the
  # model's arcs are.
  set timed {}
  foreach entry $clocked {
    if {![regexp {^([^:]+):([^:]+)$} $entry -> name clock]} { error "VIEW_CLOCKED entry '$entry' is not PORT:CLOCK" }
    if {[dict exists $timed $name]} {
      set_input_delay 0 -clock [get_clocks $clock] -add_delay [get_ports $name]
    } else {
      unset_path_exceptions -setup -from [get_ports $name]
      set_input_delay 0 -clock [get_clocks $clock] [get_ports $name]
    }
    dict lappend timed $name $clock
  }
  dict for {name clocks} $timed {
    foreach launch $clocks {
      foreach capture [all_clocks] {
        if {[get_name $capture] ne $launch} {
          set_false_path -from [get_clocks $launch] -through [get_ports $name] -to $capture
        }
      }
    }
  }
  set clock_names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_names [get_full_name $source] }
  }
  set clock_ports [get_ports $clock_names]
  set_input_transition $clock_slew $clock_ports
  set_input_transition $data_slew [all_inputs -no_clocks]
} message]} {
  puts $message
  fail "the timer stopped: [lindex [split $message \n] 0]"
}

# Time the ports
# Inputs give the setup and hold slack of their paths, outputs the early and
# late arrival from the clock edge. Both sides read the same constraints, so
# a difference of slack is a difference of the port's check.
proc time_value {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return none }
  return [format %.3f $value]
}

set measured {}
if {[catch {
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_names} continue
    set direction [get_property $port direction]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        dict set measured $name setup_$edge [time_value [get_property $port slack_max_$edge]]
        dict set measured $name hold_$edge [time_value [get_property $port slack_min_$edge]]
      } elseif {$direction eq "output"} {
        dict set measured $name late_$edge [time_value [get_property $port arrival_max_$edge]]
        dict set measured $name early_$edge [time_value [get_property $port arrival_min_$edge]]
      }
    }
  }

  # Clock insertion delays, without derates, as the model gives them
  unset_timing_derate
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text [list report_clock_latency -clocks $clock -include_internal_latency -digits 3]
    set edge ""
    foreach line [split $text \n] {
      if {[regexp {^(rise|fall) -> (rise|fall)$} [string trim $line] -> edge]} continue
      if {[regexp {^(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} [string trim $line] -> early late] && $edge ne ""} {
        dict set measured $name insertion_min_$edge [time_value $early]
        dict set measured $name insertion_max_$edge [time_value $late]
      }
    }
    foreach edge {rise fall} {
      if {![dict exists $measured $name insertion_max_$edge]} {
        puts $text
        error "no $edge latency of $name in the latency report"
      }
    }
  }
} message]} {
  puts $message
  fail "the timer stopped: [lindex [split $message \n] 0]"
}

set table [file join $out $side.txt]
set channel [open $table w]
dict for {name values} $measured {
  dict for {metric value} $values { puts $channel "$name $metric $value" }
}
close $channel
puts "view check: [dict size $measured] ports and clocks timed, table in $table"
if {$side eq "layout"} {
  puts "PASS view check $level $corner: layout side timed"
  exit 0
}

# Read the layout's table
set layout {}
set channel [open $against]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {[string trim $line] eq ""} continue
  if {[llength $line] != 3} { fail "$against line $number cannot be read: $line" }
  lassign $line name metric value
  dict set layout $name $metric $value
}
close $channel

# Compare, port by port
# The difference is the model's check or delay less the layout's, so a
# positive one is pessimistic. A slack difference turns sign for this.
set kinds {
  setup     {setup_rise setup_fall}                 "input setup"
  hold      {hold_rise hold_fall}                   "input hold"
  late      {late_rise late_fall}                   "clock to output, late"
  early     {early_rise early_fall}                 "clock to output, early"
  insertion {insertion_min_rise insertion_min_fall insertion_max_rise insertion_max_fall} "clock insertion delay"
}
foreach {kind metrics label} $kinds {
  if {[catch {dict get $tolerance $kind} limit] || ![string is double -strict $limit]} {
    fail "VIEW_TOLERANCE gives no limit for $kind: $tolerance"
  }
}
set worst {}
set unmatched {}
set idle {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $layout] [dict keys $measured]]]] {
  set bus [regsub {\[\d+\]$} $name {}]
  set timed 0
  foreach {kind metrics label} $kinds {
    foreach metric $metrics {
      set built [expr {[dict exists $layout $name $metric] ? [dict get $layout $name $metric] : "absent"}]
      set modelled [expr {[dict exists $measured $name $metric] ? [dict get $measured $name $metric] : "absent"}]
      if {$built eq "absent" && $modelled eq "absent"} continue
      if {![string is double -strict $built] || ![string is double -strict $modelled]} {
        if {$built ne $modelled} {
          dict lappend unmatched [list $kind $bus] "$name $metric ($built in the layout, $modelled in the model)"
          set timed 1
        }
        continue
      }
      set timed 1
      set difference [expr {$modelled - $built}]
      if {$kind in {setup hold}} { set difference [expr {-$difference}] }
      set key [list $kind $bus]
      if {![dict exists $worst $key] || abs($difference) > abs([lindex [dict get $worst $key] 0])} {
        dict set worst $key [list $difference $name $metric $built $modelled]
      }
    }
  }
  if {!$timed} { lappend idle $name }
}
if {[llength $idle]} {
  puts "view check: [llength $idle] ports have no arc on either side: [join [lrange $idle 0 7] {, }][expr {[llength $idle] > 8 ? ", ..." : ""}]"
}

# Report the worst difference of each bus
puts [format "view check: %-24s %-16s %12s  %-32s %10s %10s" arc "port or bus" model-layout "worst bit" layout model]
set problems {}
set summary {}
foreach {kind metrics label} $kinds {
  set limit [dict get $tolerance $kind]
  foreach key [lsort -dictionary [dict keys $worst]] {
    if {[lindex $key 0] ne $kind} continue
    lassign [dict get $worst $key] difference name metric built modelled
    puts [format "view check: %-24s %-16s %9.2f ps  %-32s %10.2f %10.2f" $label [lindex $key 1] $difference \
      "$name $metric" $built $modelled]
    if {abs($difference) > $limit} {
      lappend problems [format "%s of %s differs by %.2f ps at %s, over %s ps" $label [lindex $key 1] $difference $name $limit]
    }
    if {![dict exists $summary $kind] || abs($difference) > abs([lindex [dict get $summary $kind] 0])} {
      dict set summary $kind [list $difference $name]
    }
  }
  foreach key [lsort -dictionary [dict keys $unmatched]] {
    if {[lindex $key 0] ne $kind} continue
    set cases [dict get $unmatched $key]
    lappend problems "$label of [lindex $key 1] is timed on one side only, [llength $cases] times, such as [lindex $cases 0]"
  }
}
foreach {kind metrics label} $kinds {
  if {![dict exists $summary $kind]} {
    lappend problems "no $label was timed on both sides"
    continue
  }
  lassign [dict get $summary $kind] difference name
  puts [format "view check: worst %-24s %9.2f ps at %-20s limit %s ps" $label $difference $name [dict get $tolerance $kind]]
}

# Judge the corner
foreach problem $problems { puts "view check: $problem" }
if {[llength $problems]} {
  fail "[llength $problems] problem(s), first: [lindex $problems 0]"
}
puts "PASS view check $level $corner: every port arc of the model within its limit of the layout"
