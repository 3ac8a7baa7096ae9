# Register clock of a routed slice at one corner
#
# The mean clock arrival at the slice's registers in its own constraints
# (the mean that its port budgets count from), and the window of the late
# arrivals at its flip-flops, clock gates left out, in ps after its clk_core
# pin. The top's boundary constraints and clock tree take these from the
# slice build in use. Writes one line: CORNER mean M span S earliest E latest L flops N.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "register clock: $name is not set" }
  return $::env($name)
}

foreach lib [need REGISTER_LIBS] { read_liberty $lib }
read_db [need REGISTER_DB]
read_spef [need REGISTER_SPEF]
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc [need REGISTER_SDC]
set_propagated_clock [all_clocks]

set mean [mean_clock_arrival clk_core]
set earliest ""
set latest ""
set flops 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || abs($arrival) > 1e10} continue
  incr flops
  if {$earliest eq "" || $arrival < $earliest} { set earliest $arrival }
  if {$latest eq "" || $arrival > $latest} { set latest $arrival }
}
if {!$flops} { error "register clock: no clocked flip-flop" }
set line [format "%s mean %.1f span %.1f earliest %.1f latest %.1f flops %d" [need REGISTER_CORNER] \
  $mean [expr {$latest - $earliest}] $earliest $latest $flops]
puts "register clock: $line"
set channel [open [need REGISTER_OUT] w]
puts $channel $line
close $channel
