Release 1.5: segment rules and ring node repaired
================================================

Release 1.4 (commit ``e0fc91d``) had six defects in both parts: three in
the slice's segment rules, where the specification's own rule was wrong,
and three in the top's ring node. Each is mended at its cause in one change
of the RTL (commit ``0e049f2``, with ``a14cf3b`` for the ring node's power-up
reset), the specification and reference model state the new rules, and each
has a test that fails on release 1.4 and passes on the repaired RTL. Both
levels of both parts were laid out again from synthesis, and every whole
sign-off run was made again with the release bars.

Defects and repairs
-------------------

=====  ==========================================  ==========================================  ==========================================
Item   Fault in release 1.4                        Cause                                       Repair
=====  ==========================================  ==========================================  ==========================================
1      a retransmission of acknowledged data is    ``LOd' = ACK - 1`` (``ack_low`` in the      ``LOd' = ACK - 1 - (65535 << s)``, one
       dropped with WINDOW, so one lost ACK        state unit)                                 maximum window below the acknowledged
       stalls the connection                                                                   edge, precomputed at every scale
2      a zero-window probe of one octet is         ``HId' = ACK + (WIN << s)`` leaves no       ``HId' = ACK + 1`` when WIN is 0, as a
       dropped with WINDOW                         room when WIN is 0                          carry into the same adders
3      PAWS never invalidates TS.Recent, so a      the context has no notion of time           a per-slice count of ``clk_core`` cycles,
       context idle for more than 24 days is                                                   its epoch (2^42 cycles) stored in the
       dropped for good                                                                        row's STAMP field at every write; at 400
                                                                                               epochs the context is idle, skips PAWS
                                                                                               and has both TSV flags cleared
4      an own frame refused by a core reset is     a launch cleared the result registers       no launch while a launched own frame is
       answered TIMEOUT when the next own frame    while the refused frame was still in the    in the first five delay stages; such a
       enters 5 ring cycles after it               last delay stage                            frame is answered BUSY
5      after a ring reset with ``clk_core`` slow,  the ring reset dropped the request, the     a ring reset leaves an open request up
       the next own frame is answered DONE with    core still answered it, and the node        until the core answers it; only a core
       the dropped access's data, and a write      paired that acknowledge with the next       reset drops it, through a second
       answered DONE can be lost                   request                                     synchronizer of ``rst_core_n`` in the
                                                                                               ring domain
6      a ring reset can cut a frame in half at     the output register took the reset on       on the first reset edge the data beat of
       ``ring_out``                                whichever edge it landed                    a frame whose command beat has left still
                                                                                               leaves
=====  ==========================================  ==========================================  ==========================================

The idle figures are parameters of the slice (``IDLE_TICK_BITS`` = 42,
``IDLE_LIMIT`` = 400) so that a bench can cut them short. At 850 MHz a
context becomes idle after 23.9 to 24.0 days without an accepted segment,
and after 21.4 days at 950 MHz, in both cases before a timestamp clock of
1 ms has moved by 2^31. The STAMP field takes 15 of the row's 16 spare
bits.

The first ring node repair left the request without a power-up reset, and
the four-state reset check of both tops failed: the core's reset flag
sampled an unknown request and stayed unknown (``hdr_out_verdict is
unknown after release edge 24``, 6 of 32 headers returned). The second
synchronizer of ``rst_core_n`` mends that; the check then returned 32 of 32
headers with every watched output known.

Tests
-----

Each repair has a test in the project's benches, run on release 1.4's RTL
and model (extracted from ``e0fc91d``) and on the repaired RTL:

===============================  =====================================  =================================  ==================
Test                             Bench                                  Release 1.4                        Repaired
===============================  =====================================  =================================  ==================
recovery (items 1 and 2)         top-level bench, own run and at the    FAIL, 64 errors (eight slices),    PASS
                                 end of ``paws_window``                 48 (six)
paws_window window edges         top-level bench                        FAIL, 1,760 errors                 PASS
directed cases, idle run         slice unit bench (idle figures cut     FAIL (WINDOW for the               PASS
(items 1 to 3)                   to 16-cycle epochs and a limit of 3)   retransmission; idle build does
                                                                        not elaborate)
core reset before an own frame   top smoke bench, 8 and 6 slices        FAIL, 358 and 357 failed checks    PASS
(item 4)
ring reset with an open request  top smoke bench, 8 and 6 slices        FAIL, 66 and 58                    PASS
(item 5)
ring reset in a passing stream   top smoke bench, 8 and 6 slices        FAIL, 128 and 128                  PASS
(item 6)
===============================  =====================================  =================================  ==================

The sign-off's bench allows twelve runs, which every configuration already
uses, so the recovery cases also run at the end of ``paws_window`` there.
``make repair-tests-bad`` puts each repair back one at a time into a copy of
the RTL and requires the bench that covers it to fail on the expected line.
All six did (run ``repairs-bad-1``), and so does a seventh case added after
the whole runs (below). The top smoke and slice benches now run in CI
(``make top-smoke``, ``make slice-bench``). The item 4 test first required
BUSY of the second frame, and five cases gave REFUSED, because the node
still saw the core reset flag when that frame entered. REFUSED is the
specified answer then, and the test takes either.

Two more tests of the top smoke bench check figures that the specification
and the interface description give, over eight core clock phases at both
periods and both slice counts: own frames 6 ring edges apart gave BUSY and
7 apart DONE in every case, and the last own frame REFUSED after a core
reset pulse of 20 ps to 40 ns was on ring edge 6 after ``rst_core_n`` rose
(20 ps and 700 ps pulses). With the thresholds set to 6 each test fails.

Layouts
-------

Both parts were built from synthesis in an empty build folder, each step
in a make call of its own (THREADS=8). Synthesis adds 745 cells to the
slice (25,069 against 24,324) and 44 to the eight-slice top (18,630 against
18,586): the idle counter of 57 bits, the
15-bit stamp in the row and its three forwarded copies, the lower bounds
at every scale, and the node's five launch flags and beat parity.

=========================  =====================  =====================  =====================  =====================
Flow report, 1.052 ns      Slice, 8               Top, 8                 Slice, 6               Top, 6
=========================  =====================  =====================  =====================  =====================
setup at SS, final         +10.9 ps               +25.2 ps               +7.1 ps                +47.9 ps
hold at FF, final          +3.9 ps                +4.6 ps                +3.8 ps                +5.1 ps
build                      ``build-15-1``         ``build-15-3``         ``build-15-2``         ``build-15-3``
=========================  =====================  =====================  =====================  =====================

The slice's worst path is the state loop as before, from the forwarding
select ``select_s9`` through the PAWS and window compares into ``row_s7``.
The new compare of the idle age is 15 bits wide and runs beside the 32-bit
serial compares, and the lower bounds are selected like the upper ones, so
the loop gains no stage.

Two settings changed:

* The six-slice slice was sized from the netlist at 54%, which gave 301
  rows: a die of 154.494 x 83.430 um (12,889 um2), over the slice's goal of
  12,800 um2, and a top of 112,218 um2, over its 112,000 (run
  ``record-15-1``). The slice now keeps the 297 rows of its released
  outline, as the eight-slice slice keeps its 347. Its utilization at the
  start is 55.00% with the spare cells (54.56% without), the eight-slice
  slice's 55.24% (54.80%).
* The eight-slice top counted its slice budgets from the register clock of
  release 1.2's slice (fast 122.5, typical 160.7, slow 228.8 ps, span
  27 ps), kept so that release 1.3's layouts stayed byte-equal. It now
  takes its slice's measurement like the six-slice top: fast 125.8, typical
  165.5 and slow 236.1 ps, with a span of 22.8 ps. The top's hold buffers on
  slice inputs fell from 1,922 to 167.

The request's power-up reset (above) came after the first build of the
tops; ``build-15-3`` is both tops rebuilt with it, on the same slices. The
slice input budgets and boundary shares were checked on both tops' clock
tree databases with placement parasitics (``make boundary-checks-cts``, run
``boundary-cts-1``): every slice input class arrives 15.4 ps or more after
its budget, and the top's boundary paths take at most 445.9 ps of the
526 ps share at 1.052 ns (eight slices) and 412.1 ps of 588 ps (six).

The first whole run of the eight-slice top with the release bars
(``top-signoff-15``, on ``build-15-3``) failed electrical alone, on one pin
in both modes::

    slew/func/SS: 1 pins over; worst rebuffer7044/Y 0.3229 ns (at most 0.32)

The flow's own extraction had read the same pin within the limit after its
ECO stage. The tops' repair, global route and ECO stages now repair slews
to 5% below their limits (``REPAIR_SLEW_MARGIN``), and ``build-15-4`` is
both tops built so; the slices are those of ``build-15-1`` and
``build-15-2``. Flow report at 1.052 ns: eight-slice top +15.0 ps at SS and
hold +6.5 ps at FF (the ECO stage routed 49 nets again and left no pin over
its limit), six-slice top +45.6 ps and +5.7 ps. A later make call that
asked for the pictures of all four levels at once reran the tops' stages,
since a top's rules read other settings when its slice's targets are in
the same call; both tops built again in calls of their own came out with
GDS and netlists byte-equal to ``build-15-4``, and the records were made
again on them.

Sign-off
--------

Each configuration's figures were recorded first with ``--record`` and
``--only`` on the checks that give them (run ``record-15-2``), since the
sign-off takes ``--record`` only without ``--release``, and then each whole
run was made with ``--release``. Every run ended with SIGNOFF PASS, the
goals included:

=======================  =============  ==============  ============  ==========  ====================  =====================
Run                      Setup at SS    Hold at FF      Power at TT   IR drop     Mutants (all,         Lines, branches
                                                                      VDD, VSS    control)
=======================  =============  ==============  ============  ==========  ====================  =====================
``slice-signoff-12``     +157.4 ps      +2.5 ps         57.43 mW      0.33, 0.37  30/30, 20/20          99.2%, 97.7%
``slice-950-signoff-3``  +33.4 ps       +2.5 ps         64.03 mW      0.37, 0.41  30/30, 20/20          99.2%, 97.7%
``slice6-signoff-3``     +148.5 ps      +3.8 ps         57.70 mW      0.36, 0.36  29/30, 20/20          99.2%, 97.7%
``top-signoff-16``       +136.9 ps      +7.6 ps         479.96 mW     1.73, 1.84  28/30, 19/20          99.5%, 98.8%
``top-950-signoff-3``    +12.9 ps    +7.6 ps      534.97 mW     1.93, 2.05    28/30, 19/20             99.5%, 98.8%
``top6-signoff-3``       +162.0 ps      +8.1 ps        363.79 mW     2.01, 2.04      28/30, 19/20               99.5%, 98.8%
=======================  =============  ==============  ============  ==========  ====================  =====================

The whole runs took 10.7, 8.3 and about 10 minutes for the slices and
20.5 minutes for the eight-slice top at 850 MHz (``top-signoff-16``).
The surviving mutants are those of release 1.4 (a slice clock gate's
latched enable held at 1, a counter's ``low_full`` inverted, the s9 state
gate's pass term in the six-slice slice) and one new one of the top: the
ring-domain core reset synchronizer's output held at 1, which only delays
the clearing of the request by the core reset flag's crossing. The survivor
bench now checks that output on every ring edge of a core reset and fails
on a copy of the RTL that holds it at 1.

Two checks of the project changed with the design. The view check timed
``rst_core_n`` against ``clk_core`` alone; with the second synchronizer the
layout side timed that launch into the ring domain, 312 ps away from the
model's arc, and the check failed. It now times a port listed with two
clocks on both, each into its own domain. The survivor bench gained the
check of the ring-domain core reset above, and ``make repair-tests-bad`` a
case that holds the ring node's beat parity low, the six-slice top's new
surviving mutant (98), which the top smoke bench catches.

Own checks
----------

On the final layouts (runs ``checks-15``, ``flat-timing-11``, ``checks6-2``,
``flat6-2``), each with its bad case:

==============================  ======================================  ======================================
Check                           Eight slices                            Six slices
==============================  ======================================  ======================================
flat timing, register paths     +145.0 ps (SS, 1.176 ns), +21.0 ps      +141.3 ps (SS), hold +3.8 ps (FF)
                                (1.052 ns), hold +4.1 ps (FF)
flat timing, ports              inputs +135.7 and +7.2 ps, outputs      inputs +161.8 and +8.1 ps, outputs +237.8 ps
                                +219.3 ps (1.176 ns)
``clk_core`` spread at SS       39.4 ps over 74,203 register clock      55.0 ps over 56,069 register clock pins
                                pins
slice input budgets             least 6.6 ps after (``hdr_in_data``)    least 6.2 ps after (``hdr_in_data``)
boundary shares                 inputs 377.7 ps, outputs 427.5 ps of    inputs 395.7 ps, outputs 441.0 ps of 588 ps
                                526 ps
scan shift                      37 chains                               29 chains
four-state reset, Vt census,    pass                                    pass
view check, pin order
==============================  ======================================  ======================================

Costs
-----

Against release 1.4 (eight slices: the layouts of release 1.3,
``costs-after-2``; six slices: ``costs6-1``), from ``costs-15``:

==========================  ==================  ==================  ==================  ==================
Figure                      Slice, 8            Top, 8              Slice, 6            Top, 6
==========================  ==================  ==================  ==================  ==================
cells, placed               27,343 -> 28,012    27,053 -> 26,729    28,168 -> 29,178    22,242 -> 22,363
cells, final                28,120 -> 28,934    29,206 -> 27,471    28,514 -> 29,642    23,161 -> 23,290
cell area, um2              4,725.4 -> 4,799.1  4,333.5 -> 4,140.2  4,752.5 -> 4,871.4  3,499.3 -> 3,499.7
LVT cells                   1,331 -> 1,920      2,959 -> 4,584      1,666 -> 1,130    2,718 -> 2,022
hold buffers                531 -> 568          2,335 -> 676        539 -> 957          555 -> 640
power at TT, mW             57.34 -> 57.43      479.57 -> 479.96    57.60 -> 57.70      363.25 -> 363.79
==========================  ==================  ==================  ==================  ==================

The slice grows by 1.6% in cell area for the idle counter, the stamps and
the lower bounds. The eight-slice top loses 1,659 hold buffers on slice
inputs (1,922 to 167) now that its budgets count from its slice's own
register clock. Its LVT cells rise from 2,959 to 4,584, and which repair
stage added them was not traced. No figure of power rises by 1%.

Not checked
-----------

* ``make signoff`` was not run as one command from a clean checkout; each of
  its steps ran as a make call of its own in the working checkout, and CI
  ran in a clean one (``ci-dry-run-15``).
* The idle limit was simulated with 16-cycle epochs and a limit of 3; the
  released figures (2^42 cycles, 400 epochs) are reached by no bench.
* The metal-only ECO stage was not rehearsed on these layouts.
* The cause of the six-slice slice's 880 slice-input hold buffers (505 in
  the eight-slice slice) was not traced.
