# Edge at the SRAM clock pins of the slice's sign-off layout at one corner
# The sign-off judges the clock slew at register pins only. This report gives
# the slew at each SRAM clock pin, so the leaf buffer sizes can be judged
# against the same 60 ps at TT. A report, not a judgement.
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL sram clock slew: $name is not set"; exit 1 }
  return $::env($name)
}
set corner [need SLEW_CORNER]
foreach file [concat [need SLEW_LIBS] [need SLEW_LEFS] [list [need SLEW_DEF] [need SLEW_SDC] [need SLEW_SPEF]]] {
  if {![file isfile $file]} { puts "FAIL sram clock slew: no file $file"; exit 1 }
}
foreach lib $::env(SLEW_LIBS) { read_liberty $lib }
foreach lef $::env(SLEW_LEFS) { read_lef $lef }
read_def $::env(SLEW_DEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLEW_SPEF)
set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == [need SLEW_SRAM]"] -filter "name =~ *clk"]
if {![llength $pins]} { puts "FAIL sram clock slew: no SRAM clock pin"; exit 1 }
set worst 0.0
foreach pin $pins {
  set slew [get_property $pin slew_max]
  set worst [expr {max($worst, $slew)}]
  puts [format "%-50s %s slew %5.1f ps" [get_full_name $pin] $corner $slew]
}
puts [format "PASS sram clock slew: %d pins at %s, worst %.1f ps" [llength $pins] $corner $worst]
