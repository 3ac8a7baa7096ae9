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
  foreach copy $copies {
    puts "flat timing: reading $block_spef for [get_full_name $copy]"
    read_spef -path [get_full_name $copy] $block_spef
  }

  # Count the drivers that the parasitics miss
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

  # Apply the constraints with the clock trees built
  set ::clock_tree_built 1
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

  # Report setup and hold between registers
  # The ports are left to the top's own sign-off. Their budgets count from
  # the mean clock arrival at the registers, which in the flat design takes
  # the registers of every block as well, so their paths here would not be
  # timed as the top's constraints mean them.
  set launch [all_registers -clock_pins]
  set capture [all_registers -data_pins]
  puts "flat timing: [llength $launch] register clock pins, [llength $capture] register data pins"
  foreach {side name} {max setup min hold} {
    set paths [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 1 -sort_by_slack]
    set $name [tcl::mathfunc::min 1e30 {*}[lmap path $paths { sta::time_sta_ui [$path slack] }]]
    report_checks -from $launch -to $capture -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1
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
  set gates [setting CLOCK_GATES none]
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
foreach {name slack} [list "worst setup slack" $setup "worst hold slack" $hold] {
  if {abs($slack) > 1e20} {
    puts [format "flat timing: %-28s %10s" $name "no path"]
  } else {
    puts [format "flat timing: %-28s %10.1f ps" $name $slack]
  }
}
puts [format "flat timing: %-28s %10.1f ps over %d register clock pins (limit %s ps%s)" "$skew_clock latency spread" \
  $spread [llength $register_times] $skew_limit [expr {$judge_skew ? "" : ", judged at the slow corner"}]]
puts [format "flat timing: %-28s %10.1f ps, not judged" "earliest early to latest late" $wide_spread]
if {$macro_spread ne ""} {
  puts [format "flat timing: %-28s %10.1f ps, not judged" "with macro clock pins" $macro_spread]
}
if {$setup < 0} { lappend problems "setup slack [format %.1f $setup] ps" }
if {$hold < 0} { lappend problems "hold slack [format %.1f $hold] ps" }
if {$judge_skew && $spread > $skew_limit} { lappend problems "$skew_clock skew [format %.1f $spread] ps over $skew_limit ps" }
if {[llength $problems]} { fail [join $problems ", "] }
puts "PASS flat timing $corner: setup and hold met[expr {$judge_skew ? " and skew within $skew_limit ps" : ""}]"
