# Router options

# Let wires leave the tracks near the SRAM pins, and route without timing.
# The SRAM pins stand in a row on the macro edge between supply straps. On
# tracks alone about 50 spacing and short markers stayed there (DRT-9910),
# and with timing the router gave late nets wider spacing by the pins and
# left 42, of which finish_route mended only 18. Without timing it closed,
# and the final stage times the routed wires.
lappend ::route_options -spread_off_track -no_timing

# Route the nets of the FIRST_NET_MACROS pins first, so that they take their
# pin access before the logic around the pins crowds it. After the hold
# repair changed the drivers of the SRAM inputs, 24 end-of-line and short
# markers stayed at those pins.
set first {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(FIRST_NET_MACROS)} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend first [$net getName] }
  }
}
if {[llength $first]} { lappend ::route_options -first_nets [lsort -unique $first] }
