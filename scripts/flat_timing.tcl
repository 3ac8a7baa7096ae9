# Flat timing across the levels

proc setting {name {default ""}} {
  if {[info exists ::env(FLAT_$name)] && $::env(FLAT_$name) ne ""} { return $::env(FLAT_$name) }
  if {$default ne ""} { return $default }
  puts "FAIL flat timing: FLAT_$name is not set"
  exit 1
}

proc fail {text} {
  puts "FAIL flat timing [setting CORNER]: $text"
  exit 1
}

# Read the clock edges and port delays back as the timer writes them.
# The SDC is evaluated in a safe interpreter that records these commands and
# ignores every other. Returns {clock rise_edge ...} and a list of
# {command clock options value port reference}.
proc port_budgets {} {
  set stream [file tempfile path flat.sdc]
  close $stream
  write_sdc -no_timestamp $path
  set stream [open $path]
  set text [read $stream]
  close $stream
  file delete $path

  set reader [interp create -safe]
  $reader eval {
    set clocks {}
    set delays {}
    proc unknown {args} {}
    proc get_clocks {args} { lindex $args end }
    proc get_ports {args} { list port {*}[lindex $args end] }
    proc get_pins {args} { list pin {*}[lindex $args end] }
    proc create_clock {args} {
      set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
      set rise 0.0
      set at [lsearch -exact $args -waveform]
      if {$at >= 0} { set rise [lindex $args $at+1 0] }
      lappend ::clocks $name $rise
    }
    proc set_input_delay {args} { lappend ::delays [list set_input_delay {*}$args] }
    proc set_output_delay {args} { lappend ::delays [list set_output_delay {*}$args] }
  }
  $reader eval $text
  set clocks [$reader eval {set clocks}]
  set written [$reader eval {set delays}]
  interp delete $reader

  set delays {}
  foreach entry $written {
    set words [lassign $entry command]
    set objects [lindex $words end]
    set clock ""
    set reference ""
    set options {}
    set values {}
    for {set index 0} {$index < [llength $words] - 1} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -clock { set clock [lindex $words [incr index]] }
        -reference_pin { set reference [get_full_name [get_pins [lindex $words [incr index] 1]]] }
        -add_delay {}
        -clock_fall - -rise - -fall - -min - -max - -source_latency_included - -network_latency_included {
          lappend options $word
        }
        default {
          if {![string is double -strict $word]} { error "cannot read the written delay '$entry'" }
          lappend values $word
        }
      }
    }
    if {[llength $values] != 1 || $clock eq "" || [lindex $objects 0] ne "port"} {
      error "cannot read the written delay '$entry'"
    }
    foreach port [lrange $objects 1 end] {
      lappend delays [list $command $clock $options [lindex $values 0] $port $reference]
    }
  }
  return [list $clocks $delays]
}

set corner [setting CORNER]
set top [setting TOP]
set block [setting BLOCK]
set libs [setting LIBS]
set top_netlist [setting TOP_NETLIST]
set block_netlist [setting BLOCK_NETLIST]
set top_spef [setting TOP_SPEF]
set block_spef [setting BLOCK_SPEF]
set sdc [setting SDC]
set skew_clock [setting SKEW_CLOCK]
set skew_limit [setting SKEW_LIMIT]
set judge_skew [expr {[setting JUDGE_SKEW 0] != 0}]
set typical_only [setting TYPICAL_ONLY none]

# Check that every input exists
set missing {}
foreach file [concat $libs [list $block_netlist $top_netlist $block_spef $top_spef $sdc]] {
  if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} {
  foreach file $missing { puts "flat timing: missing $file" }
  fail "[llength $missing] input(s) missing, first [lindex $missing 0]"
}

if {[catch {
  # Read the corner's libraries and both netlists
  puts "flat timing: $corner, reading [llength $libs] libraries"
  foreach lib $libs { read_liberty $lib }
  puts "flat timing: reading $block_netlist and $top_netlist"
  read_verilog $block_netlist
  read_verilog $top_netlist
  link_design $top

  # Read the parasitics of the top and of every copy of the block
  puts "flat timing: reading $top_spef"
  read_spef $top_spef
  set copies [get_cells -filter "ref_name == $block" *]
  if {![llength $copies]} { error "$top holds no instance of $block" }
  set count [setting SLICES none]
  if {$count ne "none" && [llength $copies] != $count} {
    error "$top holds [llength $copies] instances of $block, not $count"
  }
  foreach copy $copies {
    puts "flat timing: reading $block_spef for [get_full_name $copy]"
    read_spef -path [get_full_name $copy] $block_spef
  }

  # Count the drivers that the parasitics miss
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

  # Apply the constraints as before the clock tree, so that no port delay
  # takes a reference pin yet. The delays are set again below from the top's
  # own registers, and OpenSTA can crash once a delay with a reference pin
  # has been removed.
  set ::clock_tree_built 0
  set ::SIGNOFF_MODE [setting MODE func]
  puts "flat timing: reading $sdc in the mode $::SIGNOFF_MODE"
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Derate the macros that have a typical view only, as their own level does.
  # The block's constraints, which set this, are not read here.
  if {$typical_only ne "none"} {
    foreach name $typical_only {
      set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$name]
      set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$name]
    }
  }

  # Read back the port budgets
  lassign [port_budgets] edges budgets
  if {![llength $budgets]} { error "the constraints set no port delay" }
  foreach budget $budgets {
    if {[lindex $budget 5] ne ""} { error "[lindex $budget 4] has a reference pin before the clock tree" }
  }
  set budget_clocks [lsort -unique [lmap budget $budgets { lindex $budget 1 }]]

  # Find the mean clock arrival over the top's own flip-flops.
  # The top's port budgets count from this mean, and its sign-off sees each
  # copy of the block as a macro whose clock pin is no sink, so the block's
  # registers stay out. Macros, clock gates and dividers are no sinks of
  # the tree and are left out as well.
  set gates [setting CLOCK_GATES none]
  set copy_names [lmap copy $copies { get_full_name $copy }]
  set references {}
  foreach clock $budget_clocks {
    if {![dict exists $edges $clock]} { error "no rising edge is known for $clock" }
    set rise [dict get $edges $clock]
    set own {}
    set all {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_macro] || [get_property $cell ref_name] in $typical_only} continue
      if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} continue
      set name [get_full_name $pin]
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {$early eq "" || abs($early) > 1e10 || abs($late) > 1e10} { error "$name has no $clock arrival" }
      set time [expr {($early + $late) / 2 - $rise}]
      lappend all $time
      if {[lindex [split $name /] 0] ni $copy_names} { lappend own [list $time $name $pin] }
    }
    if {![llength $own]} { error "no flip-flop of $top itself is clocked by $clock" }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $own { lindex $entry 0 }]] / [llength $own]}]
    set ranked [lmap entry $own { list [expr {abs([lindex $entry 0] - $mean)}] {*}$entry }]
    lassign [lindex [lsort -real -index 0 [lsort -index 2 $ranked]] 0] offset time name pin
    dict set references $clock $pin
    puts [format "flat timing: %-8s reference mean %7.1f ps over %d registers of %s (%.1f ps over all %d), at %s (%.1f ps)" \
      $clock $mean [llength $own] $top [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all] $name $time]
  }

  # Set the port budgets again from the reference registers.
  # Every old delay is removed first, because a delay with a new reference
  # pin is added beside an old one instead of replacing it.
  set cleared {}
  foreach budget $budgets {
    lassign $budget command clock options value port
    set edge [lsearch -inline -all -exact $options -clock_fall]
    if {[dict exists $cleared [list $command $clock $edge $port]]} continue
    dict set cleared [list $command $clock $edge $port] 1
    set objects [get_ports -quiet $port]
    if {[llength $objects] != 1} { error "cannot find the port $port" }
    un$command -clock $clock {*}$edge $objects
  }
  foreach budget $budgets {
    lassign $budget command clock options value port
    $command $value -clock $clock {*}$options -reference_pin [dict get $references $clock] -add_delay [get_ports $port]
  }

  # Check the budgets as the timer now holds them
  set expected [lsort [lmap budget $budgets {
    lreplace $budget 5 5 [get_full_name [dict get $references [lindex $budget 1]]]
  }]]
  if {[lsort [lindex [port_budgets] 1]] ne $expected} { error "the port delays read back differ from those set" }
  foreach clock $budget_clocks {
    set count [llength [lsearch -all -index 1 -exact $budgets $clock]]
    puts "flat timing: $clock port budgets set again ($count delays) from [get_full_name [dict get $references $clock]]"
  }

  # Report setup and hold by class of path
  # Clock-gate enables are checked against their clock as a register's data
  # pin is, so they count as capturing pins.
  set launch [all_registers -clock_pins]
  set capture [all_registers -data_pins]
  set enables {}
  if {$gates ne "none"} {
    set enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ $gates"] \
      -filter "direction == input && is_clock == 0"]
  }
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  puts "flat timing: [llength $launch] register clock pins, [llength $capture] register data pins,\
    [llength $enables] clock-gate inputs, [llength $inputs] inputs, [llength $outputs] outputs"
  set capture [concat $capture $enables]
  set worst {}
  foreach {class from to} [list "register to register" $launch $capture "input to register" $inputs $capture \
                             "register to output" $launch $outputs] {
    foreach {side check} {max setup min hold} {
      set slack 1e30
      set endpoint ""
      foreach path [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack] {
        set time [sta::time_sta_ui [$path slack]]
        if {$time < $slack} {
          set slack $time
          set endpoint [get_full_name [$path pin]]
        }
      }
      dict set worst "$class $check" [list $slack $endpoint]
      if {$slack > 1e20} {
        puts [format "flat timing: %-20s %-5s %10s" $class $check "no path"]
      } else {
        puts [format "flat timing: %-20s %-5s %8.1f ps at %s" $class $check $slack $endpoint]
      }
      report_checks -from $from -to $to -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1
    }
  }
  report_tns -digits 1

  # Report the skew between launch and capture on the timed paths of every clock
  report_clock_skew -setup -digits 3

  # Report the earliest data arrival at each block input against the
  # block's mean register clock, midway between early and late as the
  # block's own port budgets count it. The arrival is taken at the first
  # cells behind the port, inside the block.
  if {[setting BOUNDARY 0]} {
    set boundary {}
    foreach copy $copies {
      set name [get_full_name $copy]
      set clocks {}
      foreach pin [get_pins -hierarchical -filter "is_register_clock == 1"] {
        if {[string first "$name/" [get_full_name $pin]] != 0} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || abs($early) > 1e10 || abs($late) > 1e10} continue
        lappend clocks [expr {($early + $late) / 2}]
      }
      if {![llength $clocks]} { error "no register clock arrival in $name" }
      set mean [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
      foreach port [get_pins -of_objects $copy -filter "direction == input"] {
        set earliest ""
        foreach load [get_fanout -from $port -pin_levels 1 -flat] {
          if {[get_property $load direction] ne "input" || [string first "$name/" [get_full_name $load]] != 0} continue
          if {[sta::is_clock $load]} { set earliest clock; break }
          foreach edge {arrival_min_rise arrival_min_fall} {
            set time [get_property $load $edge]
            if {$time ne "" && abs($time) < 1e10 && ($earliest eq "" || $time < $earliest)} { set earliest $time }
          }
        }
        if {$earliest eq "" || $earliest eq "clock"} continue
        lappend boundary [list [expr {$earliest - $mean}] [get_full_name $port] $mean]
      }
    }
    if {![llength $boundary]} { error "no block input has a data arrival" }
    set boundary [lsort -real -index 0 $boundary]
    puts "flat timing: block inputs, earliest arrival less the block's mean register clock"
    foreach entry [lrange $boundary 0 9] {
      puts [format "flat timing: boundary %8.1f ps at %s (mean clock %.1f ps)" {*}$entry]
    }
    set ports [lsort -unique [lmap entry $boundary { regsub {\[\d+\]$} [file tail [lindex $entry 1]] {} }]]
    foreach port $ports {
      set times {}
      foreach entry $boundary {
        if {[regsub {\[\d+\]$} [file tail [lindex $entry 1]] {}] eq $port} { lappend times [lindex $entry 0] }
      }
      set count [llength $times]
      puts [format "flat timing: boundary %-16s %5d pins, earliest %6.1f ps, 1%% %6.1f, 10%% %6.1f, median %6.1f" $port $count \
        {*}[lmap share {0 0.01 0.1 0.5} { lindex $times [expr {int($share * ($count - 1))}] }]]
    }
  }

  # Report the clock latency at every register of both levels.
  # The derates come off first, because their early and late factors would
  # add a spread of their own to every latency.
  unset_timing_derate
  with_output_to_variable latency [list report_clock_latency -clocks $skew_clock -digits 3]
  puts $latency

  # Take the spread over the flip-flops' clock pins, of the late arrivals
  # alone. The early arrivals of the same pins differ from the late ones by
  # the timer's own minimum slews, which would add a spread that is no skew,
  # so the spread from the earliest early to the latest late arrival is only
  # reported. Clock gates are clocked
  # ahead of their registers by their place in the tree, and the SRAM clocks
  # (the macros of TYPICAL_ONLY) lead the registers on purpose, so their
  # spread is reported apart.
  set register_times {}
  set register_early {}
  set macro_times {}
  set owner_times {}
  foreach pin [get_pins -hierarchical -filter "is_clock == 1"] {
    if {[get_property $pin direction] ne "input"} continue
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if {$skew_clock ni $clocks} continue
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {$gates ne "none" && [string match $gates $ref]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || abs($late) > 1e10 || abs($early) > 1e10} continue
    if {$ref in $typical_only} {
      lappend macro_times $late
    } elseif {[get_property $pin is_register_clock]} {
      lappend register_times $late
      lappend register_early $early
      set owner [lindex [split [get_full_name $pin] /] 0]
      if {[get_property [get_cells -quiet $owner] ref_name] ne $block} { set owner $top }
      dict lappend owner_times $owner $late
    } elseif {$ref ne $block} {
      lappend macro_times $late
    }
  }
} message]} {
  puts $message
  fail "the timer stopped: [lindex [split $message \n] 0]"
}

# Spread of the latencies at the rising edge
if {![llength $register_times]} { fail "no register clock pin has a clock arrival" }
dict for {owner times} $owner_times {
  set times [lsort -real $times]
  puts [format "flat timing: %-28s late arrivals %7.1f to %7.1f ps over %d registers" $owner \
    [lindex $times 0] [lindex $times end] [llength $times]]
}
set register_times [lsort -real $register_times]
set spread [expr {[lindex $register_times end] - [lindex $register_times 0]}]
set register_early [lsort -real $register_early]
set wide_spread [expr {[lindex $register_times end] - [lindex $register_early 0]}]
set macro_spread ""
if {[llength $macro_times]} {
  set all [lsort -real [concat $register_times $macro_times]]
  set macro_spread [expr {[lindex $all end] - [lindex $all 0]}]
}

# Read the drivers without parasitics, and keep those whose nets have loads.
# A net that nothing reads is not extracted, so its driver stays bare.
set listed ""
set missed {}
set partial 0
foreach line [split $annotation \n] {
  regexp {Found (\d+) partially unannotated drivers} $line -> partial
  if {[regexp {Found (\d+) unannotated drivers} $line -> count]} {
    set listed $count
    continue
  }
  if {[regexp {^Found } $line]} { set listed done }
  if {$listed eq "" || $listed eq "done" || [string trim $line] eq ""} continue
  set name [string trim $line]
  set object [get_pins -quiet $name]
  if {![llength $object]} { set object [get_ports -quiet $name] }
  set net [get_nets -quiet -of_objects $object]
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    lappend missed $name
  }
}
if {$listed eq ""} { fail "cannot read the parasitic annotation report" }

# Judge the corner
set problems {}
puts [format "flat timing: %-28s %10d (%d more in part)" "loaded nets without parasitics" [llength $missed] $partial]
if {[llength $missed]} {
  lappend problems "[llength $missed] loaded nets without parasitics, such as [join [lrange $missed 0 2] {, }]"
}
puts [format "flat timing: %-28s %10.1f ps over %d register clock pins (limit %s ps%s)" "$skew_clock latency spread" \
  $spread [llength $register_times] $skew_limit [expr {$judge_skew ? "" : ", judged at the slow corner"}]]
puts [format "flat timing: %-28s %10.1f ps, not judged" "earliest early to latest late" $wide_spread]
if {$macro_spread ne ""} {
  puts [format "flat timing: %-28s %10.1f ps, not judged" "with macro clock pins" $macro_spread]
}
dict for {name result} $worst {
  lassign $result slack endpoint
  if {$slack > 1e20} {
    lappend problems "no timed $name path"
  } elseif {$slack < 0} {
    lappend problems "$name slack [format %.1f $slack] ps at $endpoint"
  }
}
if {$judge_skew && $spread > $skew_limit} { lappend problems "$skew_clock skew [format %.1f $spread] ps over $skew_limit ps" }
if {[llength $problems]} { fail [join $problems ", "] }
puts "PASS flat timing $corner: setup and hold met on register and port paths[expr {$judge_skew ? " and skew within $skew_limit ps" : ""}]"
