TCP option normalizer: integration notes
========================================

The block ``tcpnorm`` checks and rewrites the TCP options of one 400G pipe.
It is a dispatch top with eight hardened slices ``tcpnorm_slice``, each of
which holds eight SRAM macros ``fakeregfile_128x64``. The chip carries four
copies of the block, one per pipe. This note gives what you need to place,
connect, time and test one copy from the hand-off alone.

The same layout serves two speed grades, which differ only in the period of
``clk_core`` in the mode ``func``: 1.176 ns for 850 MHz and 1.052 ns for
950 MHz. Both levels are laid out once, timed at the shorter period, and
signed off at each grade in a run of its own.

``make handoff`` writes the hand-off to ``build/handoff/tcpnorm/``:

=====================================  ===============================================================
File                                   Content
=====================================  ===============================================================
``final.gds``                          layout with the slices, SRAM cells left empty (section Memories)
``tcpnorm.lef``                        abstract
``tcpnorm_slow.lib``                   timing view at SS, 0.63 V, 100 C
``tcpnorm_typical.lib``                timing view at TT, 0.70 V, 25 C
``tcpnorm_fast.lib``                   timing view at FF, 0.77 V, 0 C
``final.v``                            netlist of the top, with the slices as blocks
``final.spef``                         parasitics of the routed top
``tcpnorm_slow.spef`` and the others   parasitics of each corner, as its timing view was made from them
``tcpnorm.sdc``                        constraints of both modes and both grades as the team wrote them
``tcpnorm_func.sdc``,                  constraints of each mode at 850 MHz with every value resolved
``tcpnorm_shift.sdc``                  (section Constraints)
``tcpnorm_950_func.sdc``,              the same at 950 MHz
``tcpnorm_950_shift.sdc``
``pin_order.rst``                      every signal pin with its layer, edge and position
``vt_census.txt``                      threshold-voltage census of the netlist and the GDS
``tcpnorm_spares.csv``                 every spare cell with its cell, function and place (section Spare cells and ECOs)
=====================================  ===============================================================

The slice's own hand-off lies beside it in ``build/handoff/tcpnorm_slice/``,
with the same files under the slice's name but for the pin order. You need
it only to time the block from its netlist.

Speed grades
------------

Every file of the hand-off serves both grades except the resolved
constraints, which are written for each grade. The timing views are made
once, at 1.052 ns, and their arcs do not depend on the period. Written
again at 1.176 ns from the same routed layouts, the slow and fast views of
both levels came out equal byte for byte, except that the slice's minimum
period at SS moved by 0.00006 ps in rounding (run ``views-period-1``).

Each view is written in a run of its own with only its corner's libraries
loaded. With several corners in one session the fast view takes the slow
corner's clock-to-output, which would hide hold misses in the chip. In the
views built by ``make-signoff-6``, the slice's ``clk_core`` to
``hdr_out_valid`` rise at the smallest slew and load is 176.78 ps in the
fast view and 340.76 ps in the slow one. ``make view-check`` times each
view against the routed layout at the view's own corner.

=============  ==============  =============================  ======================================
Grade          ``clk_core``    Sign-off configurations        Resolved constraints
=============  ==============  =============================  ======================================
850 MHz        1.176 ns        ``tcpnorm``,                   ``tcpnorm_func.sdc``,
                               ``tcpnorm_slice``              ``tcpnorm_shift.sdc``
950 MHz        1.052 ns        ``tcpnorm_950``,               ``tcpnorm_950_func.sdc``,
                               ``tcpnorm_slice_950``          ``tcpnorm_950_shift.sdc``
=============  ==============  =============================  ======================================

The slice's files follow the same pattern (``tcpnorm_slice_950_func.sdc``
and so on). ``clk_ring``, the periods of the mode ``shift`` and the budgets
of the header and ring ports are the same at both grades.

Layout figures come from the routed top of run ``top-route-6`` and the routed
slice of run ``slice-route-6``. Sign-off figures come from the runs
``slice-signoff-5`` (slice) and ``top-signoff-6`` (top). The run records
describe each run.

Outline and placement
---------------------

The die is 568.026 um wide and 252.180 um tall (0.143 mm2), with its origin at
the lower left corner. The abstract declares a block macro (``CLASS BLOCK``)
and gives neither a site nor a symmetry. The eight slices stand in two rows
around a band that holds the top's own cells. Slice 2c is placed R0 at
x = 5.040 + 141.984c um, y = 151.200 um, and slice 2c + 1 is placed MX at the
same x and y = 5.130 um, for the columns c = 0 to 3. The top's own standard
cells stand in the band, in 162 rows of the kit's site ``asap7sc7p5t``
(0.054 x 0.270 um) that start at x = 5.022 um and span y = 104.220 um to
147.960 um.

Place every copy R0 with its origin on a grid of 1.728 um in x and 0.270 um
in y. Every signal pin is centred on an M7 track of the kit's track
definition, x = 0.016 + 0.064k um from the block's origin. An origin at a
multiple of 0.064 um in x therefore puts the pins on your M7 tracks, and
1.728 um is the least common multiple of that pitch and the site width, so
the block's rows then fall on your site grid as well. MX keeps both. MY and
R180 move the pins off your tracks, because the die width is not a multiple
of 0.064 um. Within this grid, choose the position so that your bump array
lies over the block's M9 straps as section Power describes.

Pins
----

The block has 1,244 signal pins and the two supply pins. Every signal pin is
a 0.032 x 0.5 um rectangle on M7 at the die edge. The generated table
``pin_order.rst`` of the hand-off (title "Pin order of tcpnorm") lists each
pin with its direction, layer, edge and position. In summary:

======  =====  ======  =======  ================================  ================================  =====================
Edge    Pins   Inputs  Outputs  First (um)                        Last (um)                         Spacing (um)
======  =====  ======  =======  ================================  ================================  =====================
bottom  1,098  577     521      ``hdr_in_valid`` at 5.008         ``hdr_out_data[511]`` at 563.024  0.192 to 1.088, 0.509
                                                                                                    on average
top     146    76      70       ``scan_out[7]`` at 61.584         ``scan_out[30]`` at 505.808       at least 0.512
left    0
right   0
======  =====  ======  =======  ================================  ================================  =====================

The bottom edge faces the header pipeline and carries the header buses and
the verdict in the pipeline's bit order, left to right:

1. ``hdr_in_valid``
2. ``hdr_in_meta[0]`` to ``hdr_in_meta[63]``
3. ``hdr_out_valid``
4. ``hdr_out_verdict[0]`` to ``hdr_out_verdict[7]``
5. for each byte lane k from 0 to 63: ``hdr_in_data[8k]`` to
   ``hdr_in_data[8k+7]``, then ``hdr_out_data[8k]`` to ``hdr_out_data[8k+7]``

The bottom pins use the M7 tracks that the block's M7 supply straps leave
free, so their spacing varies. The top edge carries 82 pins around the
channel between the middle columns, from 234.256 um to 332.944 um: both
clocks (``clk_ring`` at 282.896 um, ``clk_core`` at 284.176 um), both resets,
``ring_in_*``, ``ring_out_*``, ``test_mode``, ``scan_en`` and the top's own
five scan chains. The slices' scan pins stand above their columns in four
groups of 16, each holding the chains of its two slices.

Layers
------

The top routes its signals on M1 to M7 and the slices on M1 to M6. M8 and M9
carry only the supply grid. The abstract obstructs the whole die on every
metal layer from M1 to M9, and on the threshold-voltage layers LVTN, LVTP,
RVTN and RVTP. You cannot route over the block on any layer up to M9. The
Pad layer above M9 is the only routing layer that the abstract leaves free.
Reach the signal pins at the die edge on M7, and connect the supply on M9
from above.

Clocks
------

``clk_core`` runs at 850 MHz (1.176 ns) or 950 MHz (1.052 ns), by grade, in
the mode ``func``, and at 100 MHz in the mode ``shift``. ``clk_ring`` runs at
125 MHz (8.0 ns) in ``func`` and at 100 MHz in ``shift``, and is
asynchronous to ``clk_core``. Both enter at the top edge and are distributed
inside the block.

The timing views give the insertion delay from each clock pin to the block's
clocked pins as ``min_clock_tree_path`` and ``max_clock_tree_path``. The
columns Min and Max below give them for the rising edge at an input
transition of 40 ps (views of run ``top-signoff-12``).

The port budgets (section Constraints) count from the mean clock arrival at
the block's registers on port paths. The last column gives that mean as the
sign-off measured it behind the constraints' driving cell (run
``top-signoff-12``). Every port register lies within 15.7 ps of it on
``clk_core`` and within 18.7 ps on ``clk_ring``, at SS.

=============  ======  ========  ========  =========================
Clock          Corner  Min (ps)  Max (ps)  Port registers, mean (ps)
=============  ======  ========  ========  =========================
``clk_core``   SS      360.7     461.8     460.3
``clk_core``   TT      261.5     341.8     325.7
``clk_core``   FF      200.9     271.7     250.1
``clk_ring``   SS      365.8     409.4     413.5
``clk_ring``   TT      268.9     298.8     297.4
``clk_ring``   FF      210.2     233.0     230.3
=============  ======  ========  ========  =========================

Release 1.2 moved these figures: ``clk_core`` comes about 52 ps earlier at
SS than in release 1.1 (max 514.1 ps), and ``clk_ring`` about 100 ps later
(max 297.7 ps): its tree now has 10 levels and 59 buffers, where release
1.1's had 6 and 39 (run record 2026-12-23-release-1.2).

Balance your tree so that the clock reaches each copy's clock pin earlier
than your own registers that exchange data with it, by the mean arrival at
the port registers. Give the four copies the same arrival at their clock
pins. The views' port arcs include the block's tree, so timing the chip with
the views checks the balance.

Constraints
-----------

The block is signed off in two modes. Both use the same clocks and budgets
except for the periods and the case analysis:

=====================  ================================  ================================
Setting                ``func``                          ``shift``
=====================  ================================  ================================
``clk_core`` period    1.176 ns at 850 MHz,              10 ns
                       1.052 ns at 950 MHz
``clk_ring`` period    8.0 ns                            10 ns
case analysis          ``scan_en`` = 0,                  ``scan_en`` = 1,
                       ``test_mode`` = 0                 ``test_mode`` = 1
scan port budget       117.6 ps (850 MHz) or 105.2 ps    1.0 ns on every chain
                       (950 MHz) on the core chains,
                       800 ps on the ring chain
=====================  ================================  ================================

In both modes the clock uncertainty is 35 ps for setup and 8 ps for hold, on
both clocks. Cell and net delays are derated by 0.95 early and 1.05 late.
Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives
10 fF. Neither mode times a capture cycle (``scan_en`` low with
``test_mode`` high).

=======================================  ==========  ==================  ==================
Ports                                    Clock       Input delay         Output delay
                                                     (max, min)          (max, min)
=======================================  ==========  ==================  ==================
``hdr_in_*``                             clk_core    470 ps, 0
``hdr_out_*``                            clk_core                        530 ps, 0
``ring_in_*``                            clk_ring    4.0 ns, 0
``ring_out_*``                           clk_ring                        4.0 ns, 0
``scan_in[35:0]``, ``scan_out[35:0]``    clk_core    10% of period, 0    10% of period, 0
``scan_in[36]``, ``scan_out[36]``        clk_ring    10% of period, 0    10% of period, 0
=======================================  ==========  ==================  ==================

The delays are outside the block and count from the mean arrival of the
clock at the block's registers on port paths. The header and ring budgets
are absolute, so your header pipeline has the same 470 ps and 530 ps at
both grades. The resets have no input delay. Each is bounded by
``set_max_delay`` of one functional ``clk_core`` period (1.176 ns or
1.052 ns) from its pin, ignoring clock latency, in both modes, and has no
hold check. The crossings between ``clk_core`` and ``clk_ring`` are bounded
the same way in both directions, and have no hold check.

``tcpnorm.sdc`` selects the mode from the variable ``SIGNOFF_MODE``
(default ``func``), takes the functional ``clk_core`` period in ps from the
Tcl or environment variable ``CORE_PERIOD`` (default 1176), and finds the
mean clock arrival through a procedure that the sign-off tool supplies
(``at_mean_arrival``), which you will not have. The resolved files are
these constraints read in each mode and at each grade on the routed block
at SS, behind its clock tree, and written out with every value resolved.
Their port delays carry ``-reference_pin`` on the clock pin of a register
inside the block, so you can read them only together with the block's
netlist (``final.v``, with the slice's netlist or views under it).
When you time the chip with the Liberty views, take the budgets from the
table above.

Inside the block, each slice is timed against budgets of its own, which
you need only to time a slice from its hand-off. The top takes half the
period on each side of every slice port, counted from the mean clock
arrival at the slice's registers: 588 ps at 850 MHz, 526 ps at 950 MHz
and 5.0 ns in ``shift``. For hold, each input changes at the earliest its
own budget after that mean, the same at both grades, and the outputs are
held from 0:

=====================================  ================
Slice ports                            Hold budget (ps)
=====================================  ================
``scan_en``, ``test_mode``             10
``hdr_in_data[*]``, ``hdr_in_valid``   17
``scan_in[*]``                         17
``hdr_in_meta[*]``                     21
``hdr_in_pass``                        28
``hdr_in_offset[*]``                   37
``rst_core_n``                         38
every output                           0
=====================================  ================

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low and can be asserted and
released at any time, asynchronously to both clocks. The block synchronizes
each in its own domain. Count the rising edges of each clock from the first
one after the reset rises, which is edge 1:

==============  ============  ============================  ==========================
Reset           Clock         First edge you may use        Never taken
==============  ============  ============================  ==========================
``rst_core_n``  ``clk_core``  edge 8 (header presented)     edge 6 and earlier
``rst_ring_n``  ``clk_ring``  edge 5 (ring beat sent)       edge 3 and earlier
==============  ============  ============================  ==========================

Simulation also takes edge 7 and edge 4, but silicon may not. Hold both resets
high while the chains shift, as the sign-off and the shift check assumed.
What each reset clears is given in TCP option normalizer: specification and
plan, section Clocks, resets and modes.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in function and at 1 in scan
shift. Hold ``rst_core_n`` and ``rst_ring_n`` at 1 through shift and capture.
The flops of the reset synchronizers and the first stage of each
synchronizer are on no chain, and with both resets high the reset
synchronizers stay released, so capture sees the design out of reset.

The block has 37 scan chains with 74,565 flops between them. Each chain has
one bit of ``scan_in`` and of ``scan_out`` and shifts on the rising edge of
its domain's clock. Chain c of slice s is on bit 4s + c, the top's four
core-domain chains follow, and the ring-domain chain is the last bit. The
lengths and inversions come from the scan shift check on the final netlists
of build ``build-16-1`` (run ``checks-16``):

===================  ====================  ============  =====  ========
Bits                 Chains                Clock         Flops  Output
===================  ====================  ============  =====  ========
4s to 4s + 3         0 to 3 of slice s     ``clk_core``  2,128  true
32 to 34             top, core domain      ``clk_core``  1,526  true
35                   top, core domain      ``clk_core``  1,523  inverted
36                   top, ring domain      ``clk_ring``  368    true
===================  ====================  ============  =====  ========

The kit's scan flop has an inverted output only, so a bit comes out of a
chain inverted when the chain holds an odd number of inverting stages. The
column Output gives the result for each chain.

Power
-----

The block has one supply pair, VDD and VSS, at 0.70 V nominal. Connect each
rail on M9 from above:

=====  =====  ====================================================================
Pin    Layer  Shapes
=====  =====  ====================================================================
VDD    M9     33 straps, 2 um wide, over the full height, in 11 groups of three
              straps 6.4 um apart, groups centred at x = 42.422 + 50k um
              (k = 0 to 10)
VSS    M9     34 straps, 2 um wide, over the full height, in 11 groups of three
              centred at x = 17.422 + 50k um (k = 0 to 10), and one strap at
              x = 561.022 um
=====  =====  ====================================================================

The abstract also shows each rail's M8 straps where they meet the left and
right edges (38 straps a rail, 2 um tall, every 6.4 um) and its M7 straps
where they meet the top and bottom edges (206 straps a rail, 0.544 um wide,
every 2.7 um). These layers are obstructed, so make no connection there.

The static drop analysis of the top assumed that your bump array feeds each
rail along every one of its M9 straps. The pads are taken as 16 um tall in
rows 50 um apart, centred at y = 25, 75, 125, 175 and 225 um in block
coordinates, with a pad of each rail over each of its strap groups in every
row. The analysis feeds 1,485 points on VDD and 1,530 on VSS, every 2 um
along each strap under each pad. With a sparser array the drop inside the
block rises above its share.

The requirement is a static drop of at most 3% per rail (21 mV at 0.70 V).
The block's share is 0.8% inside a slice and 2.2% at the top, and the two
add, because the top's analysis feeds each slice's current into the slice's
supply pins.

The measured drops leave the chip this much of the 3%. The slice figures
come from run ``slice-signoff-13`` and the top's from run ``top-signoff-18``.

=====  ======  ======  ======  ====================
Rail   Slice   Top     Block   Left for the chip
=====  ======  ======  ======  ====================
VDD    0.33%   1.73%   2.06%   0.94% (6.6 mV)
VSS    0.37%   1.84%   2.21%   0.79% (5.5 mV)
=====  ======  ======  ======  ====================

The worst drop of each rail lies inside a slice of the top row (slice 0 for VDD,
slice 6 for VSS). The block draws 480.60 mW at TT on the bench's workload (run
``top-signoff-18``). Of that, 459.42 mW are the eight slices at 57.43 mW
each (run ``slice-signoff-13``) and 21.2 mW the top's own cells. Section
Estimates gives what these figures rest on.

Memories
--------

The kit has no layout for the SRAM ``fakeregfile_128x64``, so the GDS leaves
that cell empty. Its 64 instances, eight in every slice, are placed in the
GDS as references to the empty cell. Supply your memory's layout under the
same cell name, and the merge fills all 64. It must match the kit's abstract
of the cell:

===============  ===================================================================
Property         Value
===============  ===================================================================
cell             ``fakeregfile_128x64``, 128 words of 64 bits with a write mask
size             8.360 x 33.600 um
signal pins      210, on M4 along the left long edge (x = 0 to 0.024 um), from
                 y = 0.048 um to 31.824 um
supply pins      VDD and VSS on M4, stripes across the cell, each rail every 0.768 um
obstruction      M1 to M3 over the whole cell, M4 from x = 0.1 um to 8.26 um
===============  ===================================================================

Inside a slice the eight macros stand in one row at y = 61.128 um as four
face-to-face pairs. Word w of bank 0 is R180 at x = 2.548 + 31.72w um, and
word w of bank 1 is MX at x = 25.908 + 31.72w um, so that the clock pins of
every macro lie at the south end of its pin edge. In block coordinates this
puts the macros of the top row of slices at y = 212.328 um to 245.928 um,
and those of the bottom row at y = 6.252 um to 39.852 um. The sign-off ran DRC and LVS with the cell as a black box taken
from its abstract, so no check has yet seen a memory layout in place.

Spare cells and ECOs
--------------------

Both levels hold 400 spare cells in 20 islands, with two tie cells for each
island: inverters, buffers, NAND2, NOR2, AND2, OR2, XOR2, XNOR2, AOI21,
OAI21, AOI22, scan flip-flops and clock gates, all RVT. The specification
gives the mix, the grids and the farthest distance from any cell to an
island (doc/plan.rst, Spare cells). ``tcpnorm_spares.csv`` (and
``tcpnorm_slice_spares.csv`` beside the slice's hand-off) lists each spare
with its instance, cell, function and lower-left corner in the level's own
coordinates, in um, and its orientation. Tie cells appear there as "tie
low".

Every spare input is tied low and every output is open, so a spare draws
leakage only. The spare flip-flops and clock gates have their clock pins
tied low too, and sit on no clock tree and in no scan chain. The spares are
marked don't-touch in the databases, and the timing views and the sign-off
ignore them.

A late fix of function can be made on the metal masks alone. The flow's
metal-only ECO stage (``flow/common/metal_eco.tcl`` with
``flow/common/eco_patch.py``) starts from a level's released routed
database and the synthesis of the changed RTL:

1. It simulates both netlists on 8,192 random patterns from matching
   registers, ports and macro outputs, and marks each register, macro input
   and output whose next state differs. A register of the changed netlist
   that only has a new name is matched to the released one by its next
   state and clock.
2. It walks back from each changed input through the changed netlist until
   it meets a net whose function the released layout already has, and takes
   the gates passed as the patch.
3. It maps the patch onto the spare functions, with the latest inputs of
   each cone entering last, and gives each gate and new register the
   nearest free spare to its neighbours. A new register's clock pin goes on
   the nearest leaf net of the clock that the changed netlist gives it.
4. It moves the pins onto their new nets, takes the wires off every changed
   net, and routes those nets again. Their global routes stay on M2 to M4,
   and the detailed router may still use M5 and M6 near the pins.

No instance, fill or tap is added, moved, resized or removed. The sign-off
then proves the result against the changed synthesis (``equiv``), and its
``[frozen]`` check holds the base layers, pins, pin order and outline
against the released layout, and the layers above the change. The slice's
rehearsal on a change of function is in run record
``2026-12-23-eco-rehearsal``. It changed the eleven masks of the slice's own
layers, M1 to M6 and V1 to V5, because a rerouted net keeps none of its old
wires and the new STRIKE bit's SRAM nets leave the macro row on M5 and M6.
The top's layout stayed the released DEF itself, and so every mask of its
own layers.

Estimates
---------

These figures rest on views and numbers that are not silicon data:

* The kit gives the SRAM a typical view only. The slice's constraints derate
  its delays by 10% each way (0.90 early, 1.10 late) at every corner, so the
  slice's slack on SRAM paths at SS and FF is an estimate. These paths stay
  inside the slices, because every slice input goes straight to a flop and
  every output comes straight from one, so the block's timing views hold none
  of them.
* Each SRAM is taken as 2 mW, which the sign-off adds to the 4.71 mW that the
  SRAM's own view gives on the workload at TT. That is 6.71 mW an instance,
  53.6 mW a slice and 429 mW for the block's 64 macros (run
  ``slice-signoff-5``). Power and drop are therefore estimates.
* Each slice counts at the power of its own workload, a header in every
  cycle, while in the block a slice receives one header in eight on average.
  The block's power and the top's drop count every slice at that load.
* The top's drop analysis takes each slice's current into the middle of each
  of its M6 supply pins, and no analysis spread a slice's current over its
  area.

Six-slice part
--------------

The six-slice part ``tcpnorm6`` serves 1,536 contexts in a pipe, six slices
of 256, at 850 MHz only. It has the eight-slice block's ports, clocks, modes,
constraints and port budgets, but for ``scan_in`` and ``scan_out``, which
are 29 bits wide: chains 0 to 23 are the six slices' (2,128 flops each,
true), 24 to 26 the top's core chains of 1,248 flops (true) and 27 its chain
of 1,247 (inverted), and 28 the ring chain of 368 (true), 56,431 flops in
all (run ``checks6-2``). Slice numbers 6 and 7 in ``meta[10:8]`` name
no slice; such a header goes to slice 0 with its pass bit set and leaves
16 cycles later unchanged with the verdict NO_STATE, touching no state. The
ID register reads 0x544E0600.

``make handoff`` writes its views to ``build/handoff/tcpnorm6/`` and
``build/handoff/tcpnorm6_slice/``, with the files of the eight-slice
hand-off under the six-slice names (``tcpnorm6.lef``, ``tcpnorm6_slow.lib``
and so on), the resolved constraints of ``func`` and ``shift`` at 850 MHz
only, and the pin order as built (``pin_order.rst``, committed as
``doc/pin_order6.rst``). The constraints as written are the eight-slice
part's files, ``tcpnorm.sdc`` and ``tcpnorm_slice.sdc``. The GDS holds the
cells ``tcpnorm6`` and ``tcpnorm6_slice``, so both parts can be merged into
one library.

=====================  ======================================================
Figure                 Six-slice part
=====================  ======================================================
die                    493.614 x 225.180 um (0.111 mm2), origin lower left
slices                 slice 2c placed R0 at x = 5.040 + 164.496c um,
                       y = 137.700 um; slice 2c + 1 placed MX at the same x
                       and y = 5.130 um; c = 0 to 2
band                   162 rows from y = 87.480 to 137.700 um
header pins            1,098 on the bottom edge in the order of section
                       Pins, 0.440 um apart on average
other pins             on the top edge: 82 around the die's centre
                       (``clk_core`` at the centre, x = 246.8 um), and each
                       outer column's slice scan pins above it; the middle
                       column's scan pins join the central group
=====================  ======================================================

Place it on the same 1.728 um by 0.270 um grid as the eight-slice block.
The supply pins are M9 straps as in section Power, VDD in groups centred at
x = 42.422 + 50k um (k = 0 to 8) with one strap at x = 486.022 um, and VSS
in groups centred at x = 17.422 + 50k um (k = 0 to 9). The drop analysis
fed both rails along every strap under pads 16 um tall in five rows 50 um
apart, centred on the die at y = 12.59 to 212.59 um; lay your bump array
so. Power and drop at TT on the bench's workload:

=====  ======  ======  ======  ====================
Rail   Slice   Top     Block   Left for the chip
=====  ======  ======  ======  ====================
VDD    0.36%   2.01%   2.37%   0.63% (4.4 mV)
VSS    0.36%   2.04%   2.41%   0.59% (4.2 mV)
=====  ======  ======  ======  ====================

The slice figures come from run ``slice6-signoff-3`` and the top's from
``top6-signoff-3``. The block draws 363.79 mW at TT on the workload: the six
slices at 57.70 mW each and 17.6 mW of the top's own cells. The metal-only
ECO stage of section Spare cells and ECOs was rehearsed on the eight-slice
part's release 1.4 layouts only; the six-slice part has the same spare cells, 400 spare and 40 tie cells a level
(``tcpnorm6_spares.csv``, ``tcpnorm6_slice_spares.csv``).
