Slice detailed route: markers at the SRAM pins
==============================================

Global routing on M2 to M6 with a 0.25 adjustment left no overflow, and the
repair on its wires ended with setup WNS +84.3 ps at the slow corner and hold
WNS +7.8 ps at the fast one. Detailed routing then ran on M2 to M6 with pin
access on M1.

Cause
-----

The first detailed route, on tracks and with timing, left 51 markers, all
on M4, M5 and their cuts along the pin edges of the SRAMs (x = 10.9, 89.3,
106.0 and 121.1 um). The SRAM pins stand in a row on the macro edge between
the supply straps of the macro grid, and the router reported pins hemmed in
by obstructions and supply wires. Its own clean-up mended only 27 of them.
With wires allowed off the tracks it left 42, still with timing, and with
timing off it closed. With timing the router gives late nets wider spacing,
which the pins have no room for.

Fix
---

``tools/hooks/route_options.tcl`` adds the router's own options for wires
off the tracks and a route without timing, and ``flow/common/route.tcl``
now fails the stage on any marker left in its report. The final stage times
the extracted wires, so a route without timing is still checked.

==============================  =====================  ===========
Route                           Markers left           Wall time
==============================  =====================  ===========
on tracks, with timing          51 (24 after clean-up)  48 s
off tracks, with timing         42 (24 after clean-up)  60 s
off tracks, without timing      0                      70 s
==============================  =====================  ===========

The routed slice, extracted, at the final stage:

==========================  ===========  ===========
Figure                      Slow corner  Fast corner
==========================  ===========  ===========
setup WNS                   +92.4 ps     +517.2 ps
hold WNS                    +29.5 ps     +6.9 ps
setup TNS                   0            0
==========================  ===========  ===========

Not checked
-----------

A thinner M5 grid over the SRAMs, which the router named as the other cure,
was not tried, since it changes the power grid stage. A route with timing on
the nets away from the SRAMs alone was not tried either.
