# tcpnorm constraints

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
# clk_core runs at 1.176 ns in the 850 MHz part. The 950 MHz speed grade
# times the same layout at 1.052 ns, which the sign-off's grade
# configuration and the layout flow pass as CORE_PERIOD in ps
# (specification, Speed grade). The header ports keep their own absolute
# budgets at both grades; ring and shift clocks do not change.
set core_func_period 1176
if {[info exists ::CORE_PERIOD]} {
  set core_func_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_func_period $::env(CORE_PERIOD)
}
set core_period [dict get [list func $core_func_period shift 10000] $mode]
set ring_period [dict get {func 8000 shift 10000} $mode]

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_ring
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$mode eq "func"} {
  # Functional mode holds scan shift and the clock-gate test enable off.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Shift mode runs every chain with the clock gates held open.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl

# Header ports on clk_core
set core_outside [at_mean_arrival clk_core]
set header_inputs [get_ports {hdr_in_valid hdr_in_data[*] hdr_in_meta[*]}]
set header_outputs [get_ports {hdr_out_valid hdr_out_data[*] hdr_out_verdict[*]}]
set_input_delay {*}$core_outside -max 470 $header_inputs
set_input_delay {*}$core_outside -min 0 $header_inputs
set_output_delay {*}$core_outside -max 530 $header_outputs
set_output_delay {*}$core_outside -min 0 $header_outputs

# Ring ports on clk_ring
set ring_outside [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# Chains 0 to 4N+3 shift on clk_core and the last one on clk_ring. The tester
# takes a tenth of the period on each side.
set chains [llength [get_ports scan_in*]]
set ring_chain [expr {$chains - 1}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max [expr {0.1 * $core_period}] [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_outside -max [expr {0.1 * $ring_period}] [get_ports "scan_in\[$ring_chain\]"]
set_input_delay {*}$ring_outside -min 0 [get_ports "scan_in\[$ring_chain\]"]
set_output_delay {*}$ring_outside -max [expr {0.1 * $ring_period}] [get_ports "scan_out\[$ring_chain\]"]
set_output_delay {*}$ring_outside -min 0 [get_ports "scan_out\[$ring_chain\]"]

# Asynchronous resets
# The reset inputs are asynchronous to both clocks and each enters its own
# synchronizer. Bound the wire to the first stage to one functional core period and drop
# hold, because the synchronizer absorbs the arrival time.
set_max_delay $core_func_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
# Hold is meaningless on an asynchronous input, and the bound above keeps the path timed.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# Clock-domain crossings
# clk_core and clk_ring are asynchronous. Every crossing enters a two-flop
# synchronizer or held data qualified by one, so bound each direction to one
# functional core period instead of cutting it.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The ring-to-core crossings take the same bound for the same reason.
set_max_delay $core_func_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# Hold between asynchronous clocks has no fixed edge pair to check against.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# The same holds for the ring-to-core direction.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]


# Slice input hold budgets
# Each slice repairs hold only beyond the earliest input changes of its own
# constraints, counted from the slice's mean register clock, so every slice
# input pin here must change no earlier than that. A min delay to a slice
# pin replaces the pin's Liberty hold check in the timer, and the check's
# clock latency, uncertainty and library hold time stay in it. Each pin
# therefore gets the amount by which its Liberty check falls short of the
# budget, rounded up to 0.5 ps, and a pin whose check already asks more gets
# none. The delay is never negative, so it only adds to the Liberty check.
# The figures are taken after the clock tree, at the fast corner wherever
# the fast view is loaded. Only the layout flow, which sets FLOW_COMMON,
# applies them: sign-off times each slice pin by its Liberty hold check, and
# make slice-input-budgets and flat timing judge the budgets on the final
# layouts.
set slice_budgets {
  hdr_in_data* 17 hdr_in_meta* 21 hdr_in_offset* 37 hdr_in_valid 17 hdr_in_pass 28 rst_core_n 38 scan_in* 17
}
# The slice that the top places and its mean register clock in its own
# constraints at each view corner, in ps after its clk_core pin, come from
# the layout flow (SLICE_CELL and SLICE_MEAN_CLOCK), which takes them from
# the slice build in use, so that each part's top is held to its own slice.
# The check make slice-input-budgets measures the mean again from the slice.
proc slice_flow_setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "constraints: the layout flow gives no $name for the slice budgets"
  }
  return $::env($name)
}

# Clock at a slice's clk_core pin at a corner, midway between early and late
# A session of several corners gives the pin's properties over all of them,
# so there the corner's own report is read. A slice that the tree does not
# reach yet gives an empty result.
proc slice_clock_mean {slice corner} {
  set clock_pin [get_pins -of_objects $slice -filter "lib_pin_name == clk_core"]
  if {[info commands ::sta::scenes] ne "" && [llength [sta::scenes]] > 1} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $clock_pin]
    if {![regexp {\(\S+ \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
      error "no $corner clock arrival at [get_full_name $clock_pin]"
    }
  } else {
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
  }
  if {$early eq "" || $late eq "" || abs($early) > 1e10 || abs($late) > 1e10} { return "" }
  return [expr {($early + $late) / 2}]
}

# Slices of the flow's cell name, with a check that there are any
proc flow_slices {slice_cell} {
  set slices [get_cells -filter "ref_name == $slice_cell" *]
  if {![llength $slices]} { error "constraints: no cell of $slice_cell, the slice that the flow names" }
  return $slices
}

set slice_corner ""
if {[info exists ::env(FLOW_COMMON)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  set slice_cell [slice_flow_setting SLICE_CELL]
  foreach library [get_libs *] {
    if {[regexp "^${slice_cell}_(fast|typical|slow)\$" [get_name $library] -> corner]
        && ($slice_corner eq "" || $corner eq "fast")} {
      set slice_corner $corner
    }
  }
}
if {$slice_corner ne ""} {
  set_propagated_clock [all_clocks]
  set slice_mean_clock [slice_flow_setting SLICE_MEAN_CLOCK]
  set slice_mean [dict get $slice_mean_clock $slice_corner]

  # Take back the delays of an earlier read
  if {[info exists ::slice_budget_pins] && [llength $::slice_budget_pins]} {
    unset_path_exceptions -hold -to $::slice_budget_pins
  }
  set ::slice_budget_pins {}

  set shortfalls [dict create]
  set timed_slices 0
  foreach slice [flow_slices $slice_cell] {
    set clock_mean [slice_clock_mean $slice $slice_corner]
    if {$clock_mean eq ""} continue
    incr timed_slices
    foreach {pattern budget} $slice_budgets {
      foreach pin [get_pins -of_objects $slice -filter "lib_pin_name =~ $pattern"] {
        set required ""
        foreach edge {rise fall} {
          set arrival [get_property $pin arrival_min_$edge]
          set slack [get_property $pin slack_min_$edge]
          if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e10 || abs($slack) > 1e10} continue
          if {$required eq "" || $arrival - $slack > $required} { set required [expr {$arrival - $slack}] }
        }
        if {$required eq ""} continue
        set shortfall [expr {ceil(2 * ($clock_mean + $slice_mean + $budget - $required)) / 2}]
        if {$shortfall > 0} { dict lappend shortfalls $shortfall $pin }
      }
    }
  }

  # Apply the budgets
  # Each min delay below is the shortfall of the Liberty hold check at its pins against the budget.
  dict for {delay pins} $shortfalls {
    set_min_delay $delay -to $pins
    lappend ::slice_budget_pins {*}$pins
  }
  puts [format "constraints: %d pins of %d clocked slices of %s got a hold budget at %s" \
    [llength $::slice_budget_pins] $timed_slices $slice_cell $slice_corner]
  if {$timed_slices && ![llength $::slice_budget_pins]} {
    error "constraints: no slice pin got a hold budget"
  }
}


# Slice boundary setup shares
# The top's paths to and from a slice must fit in the top's share of the
# period on each side, counted from the slice's mean register clock, so that
# any slice built to its own constraints meets the top. The timer times a
# slice pin by the slice's Liberty arcs, which leave the top far more than
# its share, so nothing else holds the top's paths to it. A max delay
# replaces the period in a requirement and keeps the clock latency,
# uncertainty and library setup time in it. Each slice input pin therefore
# gets the period less the amount by which its Liberty check allows more
# than the share, and each slice output pin a max delay through it of the
# period less the amount by which the slice may launch later than its
# Liberty arc, rounded to 0.5 ps against the top. The figures are taken
# after the clock tree at the slow corner, in func mode, and only the layout
# flow applies them; make boundary-paths judges the shares on the final
# layouts.
set slice_shares {input 0.5 output 0.5}
set share_corner ""
if {$mode eq "func" && [info exists ::env(FLOW_COMMON)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach library [get_libs *] {
    if {[get_name $library] eq "${slice_cell}_slow"} { set share_corner slow }
  }
}
if {$share_corner ne ""} {
  set_propagated_clock [all_clocks]
  set slice_mean [dict get [slice_flow_setting SLICE_MEAN_CLOCK] $share_corner]
  set input_share [expr {[dict get $slice_shares input] * $core_period}]
  set output_share [expr {[dict get $slice_shares output] * $core_period}]

  # Take back the delays of an earlier read
  if {[info exists ::slice_share_inputs] && [llength $::slice_share_inputs]} {
    unset_path_exceptions -setup -to $::slice_share_inputs
  }
  if {[info exists ::slice_share_outputs] && [llength $::slice_share_outputs]} {
    unset_path_exceptions -setup -through $::slice_share_outputs
  }
  set ::slice_share_inputs {}
  set ::slice_share_outputs {}

  set input_delays [dict create]
  set output_delays [dict create]
  set timed_slices 0
  foreach slice [flow_slices $slice_cell] {
    set clock_mean [slice_clock_mean $slice $share_corner]
    if {$clock_mean eq ""} continue
    incr timed_slices

    # Inputs whose Liberty check asks for less than the share
    foreach pin [get_pins -of_objects $slice -filter "direction == input && lib_pin_name =~ hdr_in_*"] {
      set required ""
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        set slack [get_property $pin slack_max_$edge]
        if {$arrival eq "" || $slack eq "" || abs($arrival) > 1e10 || abs($slack) > 1e10} continue
        if {$required eq "" || $arrival + $slack < $required} { set required [expr {$arrival + $slack}] }
      }
      if {$required eq ""} continue
      set excess [expr {ceil(2 * ($required - $clock_mean - $slice_mean - $input_share)) / 2}]
      if {$excess > 0} { dict lappend input_delays [expr {$core_period - $excess}] $pin }
    }

    # Outputs that the slice may launch later than its Liberty arc
    foreach pin [get_pins -of_objects $slice -filter "direction == output && lib_pin_name =~ hdr_out_*"] {
      set launch ""
      foreach edge {rise fall} {
        set arrival [get_property $pin arrival_max_$edge]
        if {$arrival eq "" || abs($arrival) > 1e10} continue
        if {$launch eq "" || $arrival > $launch} { set launch $arrival }
      }
      if {$launch eq ""} continue
      set excess [expr {ceil(2 * ($clock_mean + $slice_mean + $core_period - $output_share - $launch)) / 2}]
      if {$excess > 0} { dict lappend output_delays [expr {$core_period - $excess}] $pin }
    }
  }

  # Apply the shares
  # Each max delay below is the period less the excess of the slice's arcs over its share.
  dict for {delay pins} $input_delays {
    set_max_delay $delay -to $pins
    lappend ::slice_share_inputs {*}$pins
  }
  dict for {delay pins} $output_delays {
    set_max_delay $delay -through $pins
    lappend ::slice_share_outputs {*}$pins
  }
  puts [format "constraints: %d input and %d output pins of %d clocked slices of %s got a setup share" \
    [llength $::slice_share_inputs] [llength $::slice_share_outputs] $timed_slices $slice_cell]
  if {$timed_slices && [llength $::slice_share_inputs] + [llength $::slice_share_outputs] == 0} {
    error "constraints: no slice pin got a setup share"
  }
}
