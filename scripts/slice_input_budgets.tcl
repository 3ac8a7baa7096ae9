# Slice input arrivals against their budgets

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL slice input budgets: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  puts "FAIL slice input budgets: $text"
  exit 1
}

set libs [need BUDGET_LIBS]
set db [need BUDGET_DB]
set spef [need BUDGET_SPEF]
set sdc [need BUDGET_SDC]
# A database before routing takes its parasitics from placement
set files [concat $libs [list $db $sdc [need BUDGET_SLICE_SDC]]]
if {$spef eq "placement"} { lappend files [need BUDGET_RC] } else { lappend files $spef }
foreach file $files {
  if {![file isfile $file]} { fail "no file $file" }
}
set raise 0
if {[info exists ::env(BUDGET_RAISE)] && $::env(BUDGET_RAISE) ne ""} { set raise $::env(BUDGET_RAISE) }

# Read the budgets from the slice's constraints
# Every input takes the default earliest change, and the listed buses their own.
set channel [open [need BUDGET_SLICE_SDC]]
set text [read $channel]
close $channel
if {![regexp {set_input_delay \{\*\}\$outside -min ([0-9.]+) \$inputs} $text -> default]} {
  fail "no default earliest input change in the slice's constraints"
}
if {![regexp {foreach \{pattern earliest\} \{([^\}]*)\}} $text -> listed]} {
  fail "no list of earliest input changes in the slice's constraints"
}
set budgets [dict create]
foreach {pattern earliest} [string map [list \n " "] $listed] { dict set budgets $pattern [expr {$earliest + $raise}] }
puts "slice input budgets: [dict size $budgets] buses listed, other inputs $default ps, raised by $raise ps"

if {[catch {
  foreach lib $libs { read_liberty $lib }
  read_db $db
  if {$spef eq "placement"} {
    source [need BUDGET_RC]
    estimate_parasitics -placement
  } else {
    read_spef $spef
  }
  set ::SIGNOFF_MODE func
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} message]} {
  fail $message
}

# Measure the slice's own mean register clock
# In slice mode the database is the slice and its own constraints are read,
# so the mean is the one that its port budgets count from.
if {[info exists ::env(BUDGET_MEASURE_SLICE)] && $::env(BUDGET_MEASURE_SLICE) eq "1"} {
  puts [format "PASS slice input budgets: slice mean register clock %.2f ps" [mean_clock_arrival clk_core]]
  exit 0
}
set slice_mean [need BUDGET_SLICE_MEAN]
puts [format "slice input budgets: slice mean register clock %.2f ps after its clk_core pin" $slice_mean]

# Earliest arrival of each slice input class against its budget
set slice_cell tcpnorm_slice
if {[info exists ::env(BUDGET_SLICE_CELL)] && $::env(BUDGET_SLICE_CELL) ne ""} { set slice_cell $::env(BUDGET_SLICE_CELL) }
set slices [get_cells -filter "ref_name == $slice_cell" *]
if {![llength $slices]} { fail "no $slice_cell instance in $db" }
if {[info exists ::env(BUDGET_SLICES)] && $::env(BUDGET_SLICES) ne "" && [llength $slices] != $::env(BUDGET_SLICES)} {
  fail "$db holds [llength $slices] instances of $slice_cell, not $::env(BUDGET_SLICES)"
}
set rows {}
set failures 0
set worst [dict create]
foreach slice $slices {
  set name [get_full_name $slice]
  set clock_pin [get_pins -of_objects $slice -filter "lib_pin_name == clk_core"]
  set clock_mean [expr {([get_property $clock_pin arrival_min_rise] + [get_property $clock_pin arrival_max_rise]) / 2}]
  set reference [expr {$clock_mean + $slice_mean}]

  # Sort the pins into their buses
  set classes [dict create]
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    set bus [regsub {\[\d+\]$} [get_property $pin lib_pin_name] {}]
    if {$bus eq "clk_core"} continue
    dict lappend classes $bus $pin
  }

  dict for {bus pins} $classes {
    set budget [expr {$default + $raise}]
    dict for {pattern earliest} $budgets {
      if {[string match $pattern $bus]} { set budget $earliest; break }
    }
    set earliest ""
    set at ""
    foreach pin $pins {
      foreach edge {rise fall} {
        set time [get_property $pin arrival_min_$edge]
        if {$time eq "" || abs($time) > 1e10} continue
        if {$earliest eq "" || $time < $earliest} {
          set earliest $time
          set at [get_full_name $pin]
        }
      }
    }
    if {$earliest eq ""} {
      puts [format "slice input budgets: %-28s %-14s %4d pins, no arrival (held constant), budget %5.1f ps" \
        $name $bus [llength $pins] $budget]
      continue
    }
    set after [expr {$earliest - $reference}]
    set verdict ok
    if {$after < $budget} {
      set verdict BELOW
      incr failures
    }
    puts [format "slice input budgets: %-28s %-14s %4d pins, earliest %6.1f ps after the mean clock, budget %5.1f ps, %s at %s" \
      $name $bus [llength $pins] $after $budget $verdict $at]
    if {![dict exists $worst $bus] || $after < [lindex [dict get $worst $bus] 0]} {
      dict set worst $bus [list $after $budget $at]
    }
  }
}

# Summary by bus, over every slice
puts "slice input budgets: earliest of every slice at the fast corner"
puts [format "  %-14s %10s %8s %8s  %s" bus earliest budget left pin]
dict for {bus entry} $worst {
  lassign $entry after budget at
  puts [format "  %-14s %7.1f ps %5.1f ps %5.1f ps  %s" $bus $after $budget [expr {$after - $budget}] $at]
}
if {$failures} { fail "$failures slice input classes arrive before their budget" }
puts "PASS slice input budgets: every slice input class arrives at or after its budget"
