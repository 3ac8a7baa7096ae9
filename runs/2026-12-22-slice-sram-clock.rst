Slice clock tree: where the SRAM clocks hang
============================================

The slice's own tree was built on ``clk_core`` from BUFx12 cells, with clock
wires priced as M5 and the skew bound to 30 ps. The sixteen SRAM clock pins
(``rclk`` and ``wclk`` of eight macros) were taken off the clock before the
tree, so that they get no tree of their own.

Cause
-----

Hung back on the nearest leaf of the free clock, the SRAMs were clocked
about 230 ps after the registers. An SRAM clock pin loads 25 fF, some forty
times a register, the pins sit at the far (north) end of each channel, and
the nearest leaf of the free clock was 44 to 73 um away, since the registers
near the SRAMs lie behind clock gates. Every SRAM input then missed hold by
up to 150 ps at the slow corner.

Fix
---

``flow/common/cts.tcl`` now gives each SRAM a leaf buffer of its own
(BUFx24, ``MACRO_CLOCK_BUFFER``) in the row below its channel and feeds it
from the free-clock net whose arrival, plus the buffer's measured stage,
comes nearest the registers' mean arrival less ``MACRO_CLOCK_LEAD``. Only
nets within ``MACRO_CLOCK_REACH`` (90 um) count, and the buffers are moved
one at a time, because two buffers on one feed slow it. Every SRAM path has
over 600 ps of setup slack at the slow corner, so an SRAM clocked early costs
nothing, while each ps of lateness costs hold buffers at its 144 inputs. The
aim of 50 ps ahead was not reached: the stage itself takes 90 to 100 ps
(34 um of wire into 50 fF), and the SRAMs ended 0 to 23 ps ahead of the mean.

=========================================  =============  ==================
Figure (slow corner, placement wires)      Nearest leaf   Own leaf buffer
=========================================  =============  ==================
register clock arrival, mean               242 ps         242 ps
SRAM clock arrival                         up to 470 ps   219 to 244 ps
setup WNS                                  40.5 ps        40.4 ps
hold WNS before repair                     -150.6 ps      -57.6 ps
=========================================  =============  ==================

After the tree, hold repair at both corners found 1,560 endpoints below
the 5 ps margin at the fast corner and inserted about 4,760 buffers (see
``tools/logs/tcpnorm_slice_route.txt``). Of these endpoints, 579 are the
input ports, which the top budgets from 0 ps at the mean clock arrival, and
305 are SRAM inputs, whose 50 ps hold time dominates. 738 of the 814 buffers
on SRAM input nets lie within 12 um below the macros, in the rows that the
floorplan left free for them.

Not checked
-----------

A feed chosen by arrival from the nets near a channel, rather than a tree
that the builder balances with the SRAMs in it, was not compared. The hold
buffers at the input ports were not traded against an earlier clock at the
input registers, which the sign-off port skew bound (30 ps) limits.
