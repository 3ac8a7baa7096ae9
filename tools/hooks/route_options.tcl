# Router options

# Let wires leave the tracks near the SRAM pins, and route without timing.
# The SRAM pins stand in a row on the macro edge between supply straps. On
# tracks alone about 50 spacing and short markers stayed there (DRT-9910),
# and with timing the router gave late nets wider spacing by the pins and
# left 42, of which finish_route mended only 18. Without timing it closed,
# and the final stage times the routed wires.
lappend ::route_options -spread_off_track -no_timing
