Release 1.4: the six-slice part
===============================

The six-slice part (``tcpnorm6`` with six ``tcpnorm6_slice`` blocks) serves
1,536 contexts for a lower-cost chip at 850 MHz (TCP option normalizer:
specification and plan, section Six-slice part). Its RTL is the eight-slice
part's, one level down: ``tcpnorm6_slice`` holds ``tcpnorm_slice`` as
``u_slice``, ``tcpnorm6`` holds ``tcpnorm`` at ``NUM_SLICES = 6`` as
``u_top``, and ``tcpnorm`` takes ``tcpnorm6_slice`` in the generate branch
``gen_six``, taken only at six slices. The layout flow times ``clk_core`` at
1.052 ns for both parts, so the six-slice layouts carry the same margin as
the eight-slice ones, although the part is sold at 1.176 ns only.

Trial
-----

Size at the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis at SS with RVT and LVT cells, registers kept by name, at the
flow's 1.052 ns (runs ``synth6-slice-1`` and ``synth6-top-1``):

===================  =======  ======  ===========  ==============================
Level                Cells    Flops   Area (um2)   Plan
===================  =======  ======  ===========  ==============================
``tcpnorm6_slice``   24,332   8,395   5,925.8      26,000 (the slice's estimate)
``tcpnorm6``         15,369   5,363                16,000 or fewer
``tcpnorm`` (8)      18,594   6,473                for comparison
===================  =======  ======  ===========  ==============================

The slice's netlist has the eight-slice slice's count to the cell, since its
RTL is the same. Synthesis flattens each level, so a count by RTL unit was
not taken from these runs. The top's own cells fall by 3,225 against the
eight-slice top: one column of broadcast copies (T1) and return chains (R1)
less, and two slices' chains of the scan and return paths. Six slices and
the top come to 6 x 24,332 + 15,369 = 161,361 cells at synthesis.

Outline
~~~~~~~

The floorplan derives both outlines from the netlists at 54% (runs
``place6-slice-2`` and ``place6-top-2``)::

    floorplan: cells 3724.3 um2 (scan 612.0 more), SRAMs 2247.2 um2
    floorplan: core 152.334 x 80.190 um, die 154.494 x 82.350 um, utilization at start 53.9%
    floorplan: SRAM row of 126.880 um at the west, 25.454 um of core beside it
    floorplan: utilization at start with the spare cells 54.33% (53.89% without)
    floorplan: rows 7373.5 um2, row utilization at start 59.96% with taps and spares (59.24% without spares)

    floorplan: band of 50.220 um for 1098 nets (577 broadcast, 521 return) at 60% of 36.5 tracks/um
    floorplan: die 493.614 x 225.180 um, ratio 2.192, band 87.480 to 137.700 um
    pins: 1098 header pins on the bottom edge, 0.440 um apart

=============================  =====================  =====================  ========
Figure                         Plan                   Floorplan              Off by
=============================  =====================  =====================  ========
Slice core                     152.4 x 79.8 um        152.334 x 80.190 um    +0.5%
Slice die                      154.5 x 82.0 um        154.494 x 82.350 um    +0.4%
Slice die area                 12,670 um2             12,722.6 um2           +0.4%
Top die                        493.8 x 224.4 um       493.614 x 225.180 um   +0.3%
Top die area                   110,800 um2            111,152 um2            +0.3%
Aspect ratio                   2.20                   2.192                  -0.4%
Band with its edge margins     about 60.5 um          60.48 um               0
Channels                       10 um                  10.002 um              0
Header pin pitch               about 0.44 um          0.440 um               0
=============================  =====================  =====================  ========

No figure is off by more than 1%. The locked goals hold with room: 12,722.6
of 12,800 um2 and 111,152 of 112,000 um2. The slice's height comes from 297
rows at 54%, one row more than the plan's 79.8 um.

Slice floorplan
~~~~~~~~~~~~~~~

The four SRAM pairs keep the far edge, in the released slice's order and
orientations, but stand against the west edge (finding S3). The 24.0 um
beside them are one strip of rows with taps, and the logic rows under them
are 152.3 um wide and about 44.5 um tall (58 um in the released slice). With
the strip they come to 7,373.5 um2 of placeable rows against the released
slice's 7,500.8 um2. Row utilization at the start is 59.96%
with taps and the 400 spare cells (58.90% in the released slice). Global
placement reached its target density of 0.65 with an overflow of 0.10, as
in the released slice. Where the SRAM input hold buffers, the header delay
line and the parser landed was judged from the placement picture only, not
measured.

The first placement had the row flush with the core's west edge. It placed
and met timing, but the router left 1,702 markers on M4 across the SRAMs'
pin edges (``route6-slice-1``), signal wires meeting the SRAMs' supply pins::

    violation type: Short
        srcs: net:_09187_ net:VSS
        bbox = (24.4880, 49.6800) - (24.5050, 49.7040) on Layer M4

Flush with the edge, each SRAM stood on another M3 and M5 track phase and
another phase of the supply straps than in the released slice. The row now
keeps the released slice's 1.468 um from the core edge (setting
``SRAM_WEST``), so that every SRAM stands where it stood there relative to
the tracks and straps, and the slice routed with no marker
(``route6-slice-2``). Global route of that floorplan wrote no congestion
report, so no gcell overflowed; the track use in the SRAM channels and
under the SRAMs was not measured apart.

Top floorplan
~~~~~~~~~~~~~

Three columns of two slices stand around the band, the top row R0 and the
bottom row MX. The broadcast copies and return registers sit one set in
each column's region of the band (``place6-top-2``, final layout):

=======  ===========  ==========
Column   T1 flops     R1 flops
=======  ===========  ==========
0        582          528
1        577          528
2        579          528
=======  ===========  ==========

The band's global route gave no overflow, and the busiest cut takes 53.6%
of the M4 and M6 tracks against the plan's 60% (finding DR1 again)::

    channel at 329.0   M4+M6    981   1831    53.6%
    band overflow on M2-M7: 0 tracks
    highest share of the M4+M6 tracks at a cut: 53.6% (plan 60%)

With three columns there is no middle channel. The core clock enters at
the top edge above the middle column, at the die's centre (x 246.8 um),
and crosses that column's top slice on M7, which the slices leave free;
the ring clock, the resets and the top's own scan and test ports gather
around it with the middle column's scan pins (setting ``CLOCK_ENTRY``).
The first pin placement put the middle column's scan pins and the central
group on the same tracks, and global route stopped on the shared pin
places; the two groups are now placed as one.

The first route of the top left 19 spacing markers on M6, each where an M6
strap of the band's grid ended 38 nm short of a slice in the third
column's left edge. The grid stops 0.3 um short of every slice's side edge
for the six-slice top (setting ``SLICE_PDN_HALO``), and the top then
routed with no marker.

Boundary constraints
~~~~~~~~~~~~~~~~~~~~

The top's constraints took the eight-slice slice's mean register clock
(122.5, 160.7 and 228.8 ps at FF, TT and SS), the register span of 27 ps
and the cell name ``tcpnorm_slice`` (finding S2). The layout flow now hands
the constraints the slice's cell name and mean register clock
(``SLICE_CELL``, ``SLICE_MEAN_CLOCK``) and the clock tree its register
span. For the six-slice top these come from the routed six-slice slice
(``make tcpnorm6_slice-register-clock``)::

    fast mean 125.6 span 25.3 earliest 126.3 latest 151.6 flops 8395
    typical mean 163.7 span 25.2 earliest 169.1 latest 194.4 flops 8395
    slow mean 231.4 span 29.0 earliest 241.2 latest 270.2 flops 8395

The eight-slice part keeps the figures of its released layouts, so that
those layouts stay byte-equal; its slice in use measures 120.7 and 227.4 ps
at FF and SS. The constraints log how many slice pins got a hold budget and
a setup share, and stop where a slice of the named cell exists, is clocked
and none got one. After the clock tree of the six-slice top::

    constraints: 3493 pins of 6 clocked slices of tcpnorm6_slice got a hold budget at slow
    constraints: 3469 input and 3126 output pins of 6 clocked slices of tcpnorm6_slice got a setup share

Placed timing
~~~~~~~~~~~~~

The flow's own timing at SS with estimated parasitics, scan flops, clock
gates, OCV and uncertainty in, at the flow's 1.052 ns:

==========================  ===================  ===================  ===================
Stage                       ``tcpnorm6_slice``   ``tcpnorm6``         ``tcpnorm`` (8)
==========================  ===================  ===================  ===================
Placement, setup SS         +23.7 ps             -5.5 ps              +56.7 ps
Clock tree, setup SS        -8.3 ps              -123.2 ps            -62.6 ps
Clock tree, hold FF         -12.3 ps             -3.0 ps              -4.2 ps
Repair, setup SS            +38.4 ps             +5.9 ps              +36.3 ps
Global route, setup SS      +41.6 ps             +19.0 ps             +51.6 ps
Global route, hold FF       +5.4 ps              +15.0 ps             +15.1 ps
Final, setup SS             +34.6 ps             +45.3 ps             +45.4 ps
Final, hold FF              +5.5 ps              +2.0 ps              +2.9 ps
==========================  ===================  ===================  ===================

Both levels met the routing gate of -58.8 ps at global route with room, so
both were routed from the first floorplans that placed.

By path class at 1.176 ns, the part's period, with ``make grade-paths
GRADE_PART=6 GRADE_STAGE=place`` and ``GRADE_STAGE=cts`` (estimated
parasitics; runs ``grade6-place-1`` and ``grade6-cts-1``), worst slack in ps
with the endpoint count. Every class meets setup at placement and after the
clock tree. The hold misses after the clock tree are those that the repair
stage is there for, and the final layouts meet them (``grade6-final-1``):

==========================  ===========  ===========  ==========  ===========
Slice class                 Endpoints    Place, SS    CTS, SS     CTS, FF
==========================  ===========  ===========  ==========  ===========
input ports                 585          +436.3       +210.4      -17.6 (74)
output ports                525          +292.1       +250.2      +37.1
scan hops                   8,391        +896.9       +873.4      -8.2 (198)
forwarding select and PAWS  1,911        +147.7       +115.1      +1.8
option walk                 353          +235.9       +205.0      +35.1
rewrite and checksum        1,173        +197.0       +164.8      +8.1
other register paths        4,998        +368.2       +343.1      +1.7
==========================  ===========  ===========  ==========  ===========

==========================  ===========  ===========  ==========  ===========
Top class                   Endpoints    Place, SS    CTS, SS     CTS, FF
==========================  ===========  ===========  ==========  ===========
ring crossings              1,144        +201.0       +204.0      +3.6
scan hops                   5,043        +367.5       +304.7      -9.8 (49)
resets                      494          +256.9       +222.4      +21.6
header inputs               552          +143.9       +86.9       +2.9
configuration and counters  603          +118.5       +16.6       +13.2
T0 to T1                    1,640        +479.1       +151.0      +24.7
T1 to slice pins            3,469        +584.3       +463.5      +30.2
slice pins to R1            1,581        +524.5       +489.2      +24.0
R1 to R2                    152          +337.5       +287.9      +38.7
header outputs              521          +247.0       +190.9      +65.5
==========================  ===========  ===========  ==========  ===========

SRAM read paths have about 790 ps of slack at SS and are no endpoint's
worst path after the clock tree. The configuration and counter class is
the top's tightest after the clock tree (+16.6 ps), before the repair stage
takes it to +169.4 ps on the final layout.

First full pass
---------------

Both levels went from the first floorplans that placed to routed layouts,
GDS and whole sign-off runs in both modes. The slice's first whole run
(``slice6-signoff-1``) passed every check but two, and the top's first
(``top6-signoff-1``) every check that ran before it was stopped in the DRC
deck but one:

=================  =======================  =============================================================
Run                Check                    Violation
=================  =======================  =============================================================
slice6-signoff-1   electrical               port_buffers: ``scan_in[3]`` meets a flop's scan input with no
                                            buffer between
slice6-signoff-1   record                   no row in runs/signoff.csv yet (the run had no ``--record``)
top6-signoff-1     ir                       drop/VSS 2.2424% (at most 2.2), 15.7 mV in slice 2, the middle
                                            column's top slice, at (246.783, 177.093)
=================  =======================  =============================================================

Setup, hold, clocks, exceptions, the crossings and every other limit
passed on both levels in the first pass: the slice at +168.2 ps setup and
+4.0 ps hold, the top with every slack check met.

Closure
-------

**Scan input buffers.** The layout flow buffers ports before placement, and
the scan chains are stitched after it, so each scan input port drove its
chain's first flop straight. The eight-slice slice passes the check only
because its hold repair happened to put a buffer on all four scan inputs;
the six-slice slice's repair left ``scan_in[3]`` alone. The stitch now
puts a BUFx4 between each scan input port and its first flop where a level
names ``SCAN_IN_BUFFER``, as both six-slice levels do, and the eight-slice
levels keep their layouts. Both six-slice levels were rebuilt from
placement. The slice's whole run with ``--record`` then passed every check
(``slice6-signoff-2``: setup +177.3 ps at SS, hold +2.6 ps at FF and +0.7 ps
at SS on ``hdr_in_data[418]``).

**Bump pad rows.** The top's drop analysis feeds each rail along its M9
straps under the chip's bump pads, 16 um tall in rows 50 um apart. The
eight-slice top's rows start 25 um from the die's bottom, and its 252 um die
holds five, nearly symmetric. The six-slice die is 225 um tall, so rows
started at 25 um gave four, with none over the upper half of the top row of
slices, and the worst drop on VSS lay in the middle column's top slice, the
farthest from both a pad row and a VSS strap group. The rows are now centred
on the die (``--centred``), five from y = 12.59 um, as the eight-slice top's
nearly are; the eight-slice top's feed points stay as they were. Run
``top6-signoff-2`` took the drop to 2.01% on VDD and 2.04% on VSS.

=====================  ==================  ==================
Figure                 First pass          Closed
=====================  ==================  ==================
Slice port buffers     1 port without      all ports buffered
Top drop, VSS          2.24%               2.04%
Slice setup, SS        +168.2 ps           +177.3 ps
Slice hold, worst      +4.0 ps             +0.7 ps (SS; +2.6 at FF)
=====================  ==================  ==================

Mutants that survived the locked bench get tests of the survivor bench
(``make survivor-tests``), each with a bad case that must fail: a write-data
bit of one SRAM of slice 5 held at 0 and the configuration block's
acknowledge reset to 1 (top), and the s9 state gate's enable without its
pass term (slice). The bench checks every SRAM bit read back both ways, the
configuration handshake after every reset, and every state clock gate
against the slice's valid and pass registers. The acknowledge fault cannot
be seen at the ports, since acknowledge and the reset flag rise on the same
edge and cross alike; only the bench's checker on the configuration block
sees it.

Final figures
-------------

Both whole runs ran with ``--record`` on the layouts of commit ``75ebf17``
(``slice6-signoff-2`` and ``top6-signoff-2``) and ended with SIGNOFF PASS,
the goals included; their figures stand in runs/signoff.csv::

    SIGNOFF PASS tcpnorm6_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcpnorm6: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ==============================  ==============================  ==============
Figure                          ``tcpnorm6_slice``              ``tcpnorm6``                    Run
==============================  ==============================  ==============================  ==============
Setup at SS, ``func``           +177.3 ps                       +163.8 ps                       both runs
Hold at FF, both modes          +2.6 ps (+0.7 ps at SS)         +5.2 ps                         both runs
Setup at SS, ``shift``          +4.64 ns                        +210.8 ps                       both runs
Throughput, latency             850.3 Mheaders/s, 16 cycles     850.3 Mheaders/s, 16 cycles     both runs
Die area (goal)                 12,722.6 um2 (12,800)           111,152 um2 (112,000)           both runs
IR drop VDD, VSS                0.36%, 0.36%                    2.01%, 2.04%                    both runs
Power at TT                     57.60 mW                        363.25 mW                       both runs
Mutants, control mutants        96.7%, 100%                     93.3%, 100%                     both runs
Lines, branches                 100%, 98.8%                     100%, 99.4%                     both runs
==============================  ==============================  ==============================  ==============

Across both levels (``flat6-1``), setup at SS is +176.5 ps on register
paths, +160.5 ps on input paths and +190.3 ps on output paths, hold at FF
+4.2, +5.0 and +42.5 ps, and the core clock spreads 47.2 ps over 55,367
flip-flops at SS. The top's setup path runs from ``hdr_in_valid`` to a
counter, and its hold path from ``hdr_in_data[459]`` into the input
register. Every slice input arrives at least 9.5 ps after its budget
(``hdr_in_offset`` of slice 1), and the top's paths take 367.9 ps of the
588 ps input share and 454.9 ps of the output share (``checks6-1``). All
29 chains shift, the longest with 2,099 flops, and no netlist or GDS holds
an SLVT cell.

Both runs were made again with ``--release`` on the same layouts
(``slice6-release-1``, ``top6-release-1``) and ended with SIGNOFF PASS, every
figure equal to its record. Between the two top runs the top's final DEF
was written again by the flow; it lists the members of its column regions
in another order, with the same sets and every other line equal.

The own checks of ``checks6-1`` ran on these layouts with
``CHECK_STAGE=final``: chain rules on the ordered chains, scan shift, the
four-state reset check, the Vt census, the slice input budgets and the
boundary shares, the view check of each level's Liberty against its
layout, the pin order, and each check's bad case, every one failing as it
must. The boundary shares' bad case at the former 40% passed, since the
six-slice top's paths fit 470 ps at 1.176 ns; it now asks for 30% and
fails. The SRAM clock pins lead the slice's registers by 50.2 to 56.2 ps
at SS.

The eight-slice part, rebuilt with every flow change of this release in
this checkout, gave GDS byte-equal to ``build-14-3`` at both levels
(``e8-verify-2``), so release 1.3's four whole runs stand for it.

Costs
-----

Against the eight-slice part (release 1.3: ``costs-after-2``,
``slice-signoff-11``, ``top-signoff-14``; six-slice part: ``costs6-1``, the
two runs above):

==========================  ==============  ==============  ==============  ==============
Figure                      Slice, 8        Slice, 6        Top, 8          Top, 6
==========================  ==============  ==============  ==============  ==============
Cells at placement          27,343          28,168          27,053          22,242
Cells final                 28,120          28,514          29,206          23,161
Cell area, um2              4,725.4         4,752.5         4,333.5         3,499.3
LVT cells                   1,331           1,666           2,959           2,718
Hold buffers                531             539             2,335           555
of them on slice inputs     503             474             1,922           169
Leakage at TT, mW           1.036           1.036           0.007           0.006
Clock power at TT, mW       1.166           1.195           2.748           2.304
Logic power at TT, mW       3.692           3.949           20.842          17.644
Power at TT, mW             57.341          57.600          479.574         363.246
IR drop VDD, VSS            0.33%, 0.37%    0.36%, 0.36%    1.73%, 1.84%    2.01%, 2.04%
Die area, um2               12,649.9        12,722.6        143,244.8       111,152
==========================  ==============  ==============  ==============  ==============

The block comes to 191,250 cells at placement and 194,245 final (eight
slices: 245,797 and 254,166), 32,014.5 um2 of cells (42,136.4), 48 SRAMs
(64), 12,714 LVT cells (13,607) and 3,789 hold buffers (6,583). It draws
363.2 mW at TT on the workload, 76% of the eight-slice block. The slices take
68.7% of the top's die (70.6%). The drops of the two levels add to 2.36% on
VDD and 2.40% on VSS of the 3% (2.06% and 2.21%). The hold buffers of the
eight-slice slice by class are those of ``costs-after-2``, where 503 stand
on slice inputs.

Not checked
-----------

- ``make signoff`` from a clean checkout with both parts was not run. Each
  step ran as its own make call in this checkout.
- The slice's track use in the SRAM channels and under the SRAMs at global
  route was not measured apart; global route wrote no overflow.
- Cell counts by RTL unit were not taken, since synthesis flattens each
  level.
- The slice input budgets and setup shares were not checked on the
  clock-tree database with ``make``; the flow's constraints applied them
  there and logged the pins.
- Why the six-slice top needs 169 hold buffers on slice inputs where the
  eight-slice top needs 1,922 was not traced.
- The six-slice part's metal-only ECO stage was not rehearsed.
