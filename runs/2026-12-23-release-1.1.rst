Release 1.1: spare cells, slice input budgets and the slice's hold margin
========================================================================

Release 1.1 lays the base layers of both levels again with spare cells in
them (specification and plan, section Spare cells), and takes three
findings on release 1.0 with the rebuild (design review, R1 to R4). The RTL
is that of release 1.0.

Release run
-----------

A clean checkout of commit ``5f3dbaf`` with an empty build folder built the
slice (``make slice-final``) and then the top (``make top-final``) in 11
minutes, and ran ``make signoff THREADS=8`` (run ``make-signoff-3``), which
ended with exit status 0 after 39 minutes. Every layout equalled the one
that the recorded runs signed off, byte for byte.

========================  ===========================================================
Step                      Result
========================  ===========================================================
``tcpnorm_slice-signoff``  SIGNOFF PASS, 29 checks, record 18 of 18 figures equal
``tcpnorm-signoff``        SIGNOFF PASS, 30 checks, record 20 of 20 figures equal
scan shift                4 slice chains and 37 top chains shift through
xcheck                    every watched output known and qualified after reset
Vt census                 no SLVT master in either netlist or GDS
flat timing               both corners pass on register and port paths, spread 45.2 ps
view check                both levels at SS and FF within their limits
pin order                 the bottom edge follows the interface description
bad cases                 each of the eight fails for its expected reason
========================  ===========================================================

A first attempt built both levels in one call of make, which fixes the
slice's timing views at the start of the call: the top then took the
placeholder views and its tree stage stopped on an empty insertion delay
(``can't use empty string as operand of "-"``). ``make signoff`` calls make
once for each step, as the top needs.

Spare cells
-----------

Each level holds 20 islands of 20 RVT spare cells and two tie cells, placed
at the end of the floorplan stage, fixed and marked don't-touch. The first
build tied each island's inputs to a net named like its tie cell and marked
that net don't-touch as well. The slice's sign-off then failed eight checks:
the netlist readers stopped on a cell and a net of one name
(``Cannot add cell `\spare_c0_r0_tie0' because a signal with the same name
was already created``), and the router had left the 40 don't-touch tie nets
open (``40 of 30795 loaded nets have no or partial parasitics``). The tie
nets now have names of their own (``spare_c0_r0_low0``) and no don't-touch.
The floorplan check took the 40 spare flip-flops for scan flops on no chain;
it now counts them apart and fails on a spare flip-flop that is chained.

============================  ==============  ==============
Figure                        ``tcpnorm_slice``  ``tcpnorm``
============================  ==============  ==============
spare cells (and tie cells)   400 (40)        400 (40)
spare cell area               53.1 um2        53.1 um2
utilization at the start      54.33%          11.2% of the band's rows
placed standard cells         27,106          26,189
final standard cells          29,850          28,011
============================  ==============  ==============

Synthesis of the top
--------------------

The top's synthesis reads the slice's slow Liberty, but its content stamp
held only the path. The first release 1.1 build of the top therefore kept
the netlist synthesized against release 1.0's slice views, and its sign-off
run passed on that netlist. A clean build synthesizes against the new views
and gives another netlist, with 458 more cells at the final stage. The
macro views are now inputs of the synthesis stamp, and the recorded top run
(``top-signoff-6``) is of the netlist that a clean build makes.

Slice inputs (R4) and the slice's hold margin (R1)
--------------------------------------------------

Each slice input bus now has its own hold budget, its earliest arrival in
flat timing on release 1.0 less a margin of 7 ps, where every input had
10 ps before (specification and plan, section Boundary budgets). The slice's
hold repair on the extracted wires keeps 5 ps instead of 2 ps.

The hold census of the final databases (``make hold-census``), for one
slice:

========================  ===========  ===========
Class                     release 1.0  release 1.1
========================  ===========  ===========
slice inputs              1,131        491
SRAM inputs               823          478
register to register      0            1
scan hops                 857          1,332
total                     2,819        2,309
hold buffer area          231.1 um2    183.6 um2
========================  ===========  ===========

The slice input buffers fell by 640 a slice, 5,120 in the block, and the
SRAM inputs by 345. The scan hops took 475 more, since their paths now
repair to the 5 ps margin. The slice's sign-off figures (``slice-signoff-4``
against ``slice-signoff-5``):

===========================  ===========  ===========
Figure                       release 1.0  release 1.1
===========================  ===========  ===========
standard cells, final        29,829       29,850
cell area                    4,828.6 um2  4,856.7 um2
power (TT, workload)         57.457 mW    57.465 mW
combinational power          0.556 mW     0.523 mW
clock power                  1.233 mW     1.271 mW
setup slack, SS              +74.1 ps     +59.9 ps
hold slack, FF               +0.6 ps      +3.5 ps
===========================  ===========  ===========

The cell count and area include the 440 spare and tie cells (53.1 um2), so
the logic itself lost 419 cells and 25 um2. The hold margin of 5 ps left
+3.5 ps at the sign-off, not +5 ps, because the sign-off's parasitics and
SRAM derates differ from the flow's. Setup lost 14 ps to the spare islands,
which take row space from the logic below the SRAMs.

Flat timing at FF on the release 1.1 runs (``flat-timing-5``) puts the
earliest arrivals at the slice inputs here, against the budgets:

=================  ===========  ===========  ======
Bus                release 1.0  release 1.1  Budget
=================  ===========  ===========  ======
``hdr_in_data``    27.4 ps      34.5 ps      20 ps
``hdr_in_meta``    37.5 ps      41.5 ps      30 ps
``hdr_in_offset``  44.6 ps      55.2 ps      37 ps
``hdr_in_valid``   46.5 ps      39.1 ps      39 ps
``hdr_in_pass``    48.7 ps      48.3 ps      41 ps
``rst_core_n``     55.3 ps      70.1 ps      48 ps
``scan_in``        20.7 ps      34.8 ps      13 ps
=================  ===========  ===========  ======

Every arrival still meets its budget, and flat hold at FF across both
levels passes (+3.5 ps on a scan hop inside slice 7, +2.7 ps on a top
input). ``hdr_in_valid`` moved 7.4 ps earlier between the two releases,
0.4 ps more than the margin, and meets its budget by 0.1 ps only. Between
these two builds the arrivals moved by up to 14.8 ps (``rst_core_n``), so a
margin taken from them would be twice the one used.

Flat timing of the port paths (R2)
----------------------------------

Flat timing now sets the top's port budgets again from the mean clock of
the top's own 5,970 core and 366 ring flip-flops, the set that the top's
sign-off averages, and judges input and output paths as classes of their
own. On release 1.1 (``flat-timing-5``):

======================  ===========  ===========  ===========  ===========
Class                   SS setup     SS hold      FF setup     FF hold
======================  ===========  ===========  ===========  ===========
register to register    +44.9 ps     +26.1 ps     +556.2 ps    +3.5 ps
input to register       +153.4 ps    +15.8 ps     +368.7 ps    +2.7 ps
register to output      +144.1 ps    +97.6 ps     +384.4 ps    +45.6 ps
======================  ===========  ===========  ===========  ===========

The clock spread over all 73,130 flip-flops is 45.2 ps at SS (60 allowed)
and 32.6 ps at FF. Output paths read stricter in flat timing than at the
top's sign-off, by about 60 ps at SS; the timer counts an output budget from
the reference pin's early arrival for setup. That reading was kept, since it
is the stricter.

Not done: the scan hops were not reordered along the clock leaves, so they
keep 1,332 hold buffers a slice and 923 at the top.
