Release 1.6: no ring access launched in a ring reset
====================================================

Release 1.5 (commit ``a028a9e``) launched an own access from a command beat
that the ring node sampled on the first ``clk_ring`` edge after
``rst_ring_n`` fell, or on the first edge after a short ring reset pulse,
and took whatever lay on ``ring_in_data`` on the next edge as its data. An
own write of CTRL with junk data cleared ENABLE, so every later header
passed unchanged. A command beat sampled on the edge before the fall
launched in the same way, with a data beat sampled in the reset. The
interface description says that a ring access during a ring reset is not
taken and that nothing is done. Release 1.4 did not launch there.

Cause and repair
----------------

The node's registers take the ring reset from ``ring_reset_n``, one
register behind the ring reset synchronizer, so the input register still
takes the beat of the first edge. Release 1.5 keeps an open request through
a ring reset, and no longer clears it with the ring reset synchronizer's
output, so nothing held the launch off. The launch now also needs that
output (``ring_reset_sync_n``, a new input of ``tcpnorm_ring_node``), which
falls with ``rst_ring_n`` and rises on the second edge after it rises
(commit ``51c9cd6``). An access already open stays up through the reset as
before, and the release edges of the ring (first beat taken on edge 5,
edge 4 in simulation) do not move. The specification's Ring reset paragraph
states the rule. The slices do not change.

Test
----

The top smoke bench has a new test, ``ring reset at an own frame`` (commit
``f7dd14a``). It sends own writes of CTRL and KEY_LO with the data
0x82325C60 in three kinds of case, eight of each over the core clock's
phases and the reset's lead, at 1.176 and 1.052 ns and at both slice
counts:

* the command beat on the first edge of a ring reset, with no valid data
  beat after it;
* the command beat on edge 1 after a pulse that ended before it, with a
  valid data beat after it;
* the command beat on the edge before the fall, with no valid data beat in
  the reset.

After each case it reads CTRL (1) and KEY_LO back from edge 12 after the
rise, and the frame must not come back.

==========================  =====================================  ==================================
RTL                         Eight slices                           Six slices
==========================  =====================================  ==================================
release 1.5 (``v1.5``)      FAIL, 48 failed checks, 0 of 48        FAIL, 48 failed checks, 0 of 48
                            writes held                            writes held
repaired                    PASS, 18,617 checks, 48 of 48 held     PASS, 18,578 checks, 48 of 48 held
==========================  =====================================  ==================================

The six older tests of the bench pass on both. ``make repair-tests-bad``
has a case ``launch_in_ring_reset`` that takes the term out again (and the
port, which the bench's lint would otherwise stop on), and the new test
fails on it. The case ``launch_not_held`` was rebased on the new launch
line. All eight cases fail as required (run ``repairs-bad-2``).

Layouts
-------

Both tops were built again from synthesis on the slices of ``build-15-1``
and ``build-15-2``, each in a make call of its own with THREADS=8
(``build-16-1``). Synthesis adds 23 cells to the eight-slice top (18,642
against 18,619 in the sign-off's count) and 10 to the six-slice top. Flow
report at 1.052 ns: eight-slice top setup +45.0 ps at SS and hold +1.2 ps
at FF, six-slice top +40.5 ps and +3.1 ps.

A check started with THREADS=4 reran the eight-slice slice's stages from
synthesis to the scan swap, since the thread count is a setting of every
stage. They were run again with THREADS=8, and placement and every later
stage of the slice found its inputs unchanged, so the slice stayed that of
``build-15-1``.

The eight-slice top's clock tree came out differently. The tree stage
aims each slice clock pin so that the middle of the slice's registers is
clocked with the middle of the top's, and on this layout it met those aims
within 11 ps (flow parasitics, no derates). By the clock census of the
whole runs' layouts (run ``costs-16``), each slice pin now leads the mean
of the top's registers by the slice's own register clock, where on release
1.5's layout the slices came a little late:

====================================  ================  ================
Census, ``clk_core``                  Release 1.5       Release 1.6
====================================  ================  ================
top registers, mean at SS             495.8 ps          516.6 ps
slice clock pins, mean at SS          266.6 ps          279.3 ps
lead at SS (slice's own: 236.1 ps)    229.2 ps          237.3 ps
lead at FF (slice's own: 126.1 ps)    120.5 ps          131.8 ps
====================================  ================  ================

At FF the slices' registers now run about 6 ps ahead of the top's, where
they ran about 6 ps behind, so the paths from slice outputs into the top's
registers lost about 11 ps of hold time. The top's hold repair put 1,038
buffers on them, and the top has 1,940 hold buffers against 676. Every
check passes on the layout, and the aim was not changed. The flat clock spread
across both levels rose from 39.4 to 51.6 ps at SS (limit 60 ps).

Sign-off
--------

Each top's figures were recorded first with ``--record`` and ``--only`` on
the checks that give them (run ``record-16-1``, commit ``0d46485``), and
then each whole run was made with ``--release``. The slices' whole runs of
release 1.5 (``slice-signoff-12``, ``slice-950-signoff-3``,
``slice6-signoff-3``) stand, since their layouts are unchanged, and the
tops' runs read their power reports.

The first whole run of the eight-slice top (``top-signoff-17``) failed on
its level check alone, every other check passing::

    FAIL  levels       0 of 1 items passed, 0 s
            fail tcpnorm_slice: build/signoff/tcpnorm_slice.full/report.json says PASS,
            but changed since: rtl/tcpnorm_ring_node.sv, rtl/tcpnorm.sv

The slices' whole runs of release 1.5 were older than the RTL change, so
each slice was signed off again ahead of its top, on its unchanged layout,
with figures equal to its record. Every run below ended with SIGNOFF PASS,
the goals included:

=========================  ============  ==========  ===========  ============  ============  ==============  ==========
Run                        Setup at SS   Hold at FF  Shift setup  Power at TT   IR drop       Mutants (all,   Minutes
                                                                                VDD, VSS      control)
=========================  ============  ==========  ===========  ============  ============  ==============  ==========
``slice-signoff-13``       +157.4 ps     +2.5 ps                  57.43 mW      0.33, 0.37    30/30, 20/20    8.8
``top-signoff-18``         +170.1 ps     +3.0 ps     +188.7 ps    480.60 mW     1.73, 1.84    28/30, 19/20    29.0
``slice-950-signoff-4``    +33.4 ps      +2.5 ps                  64.03 mW      0.37, 0.41    30/30, 20/20    7.9
``top-950-signoff-4``      +46.1 ps      +3.0 ps     +64.7 ps     535.67 mW     1.93, 2.05    28/30, 19/20    22.7
``slice6-signoff-4``       +148.5 ps     +3.8 ps                  57.70 mW      0.36, 0.36    29/30, 20/20    6.6
``top6-signoff-4``         +173.8 ps     +4.6 ps     +185.6 ps    363.96 mW     2.01, 2.04    28/30, 19/20    17.6
=========================  ============  ==========  ===========  ============  ============  ==============  ==========

Against release 1.5, the eight-slice top gains 33.2 ps of setup at
1.176 ns and 1.052 ns (+12.9 to +46.1 ps at 950 MHz) and loses 4.6 ps of
hold, and the six-slice top gains 11.8 ps and loses 3.5 ps. The worst hold
path of the eight-slice top runs from ``hdr_in_data[450]`` into
``u_ingress.input_data[450]``, a header input against its port budget. The
surviving mutants are those of release 1.5 (11, 13 and 95 in the
eight-slice top, 7, 19 and 98 in the six-slice top, 6 in the six-slice
slice). The eight-slice top's run took 29 minutes beside a CI run.

``make signoff`` then ran as one command in a clean checkout of
``ae72e43`` with an empty build folder (run ``make-signoff-8``, 107
minutes). The GDS and netlists of all four levels came out byte-equal to
the layouts above, the six whole runs ended with SIGNOFF PASS and their
records compared equal, and all 46 steps passed.

Own checks
----------

On the final layouts (runs ``checks-16``, ``flat-timing-12``, ``flat6-3``
and, on the databases after the clock tree, ``boundary-cts-2``), each with
its bad case:

==============================  ======================================  ======================================
Check                           Eight slices                            Six slices
==============================  ======================================  ======================================
flat timing, register paths     +145.0 ps (SS, 1.176 ns), +21.0 ps      +141.3 ps (SS), hold +3.8 ps (FF)
                                (1.052 ns), hold +4.1 ps (FF)
flat timing, ports              inputs +168.2 and +1.8 ps, outputs      inputs +179.5 and +4.2 ps, outputs +222.0 ps
                                +217.2 ps (1.176 ns)
``clk_core`` spread at SS       51.6 ps over 74,203 register clock      51.3 ps over 56,069 register clock pins
                                pins (61.6 ps at FF)
slice input budgets             least 1.6 ps after (``hdr_in_data``     least 5.3 ps after (``hdr_in_data``
                                of slice 7); 15.5 ps after the tree     of slice 5); 15.4 ps after the tree
boundary shares                 inputs 382.2 ps, outputs 375.4 ps of    inputs 402.5 ps, outputs 452.1 ps of 588 ps
                                526 ps
scan shift                      37 chains                               29 chains
four-state reset, Vt census,    pass                                    pass
view check, pin order
==============================  ======================================  ======================================

The flat timing runs are ``flat-timing-12`` and ``flat6-3``, both on the
whole runs' netlists and parasitics. ``make handoff`` wrote the views of
all four levels again (``make-handoff-7``), with both tops' pin order equal
to the committed tables.

The boundary shares' bad case had taken the former 40% shares, and the
eight-slice top's new paths (382.2 ps input, 375.4 ps output) fit in them,
so the case passed. It now takes 30% shares, as the six-slice part's does,
and fails with three classes over.

Costs
-----

Against release 1.5 (``costs-15``), from ``costs-16``:

==========================  ==================  ==================
Figure                      Top, 8              Top, 6
==========================  ==================  ==================
cells, placed               26,729 -> 26,744    22,363 -> 22,412
cells, final                27,471 -> 29,219    23,290 -> 23,496
cell area, um2              4,140.2 -> 4,302.2  3,499.7 -> 3,531.7
LVT cells                   4,584 -> 4,295      2,022 -> 3,042
hold buffers                676 -> 1,940        640 -> 370
power at TT, mW             479.96 -> 480.60    363.79 -> 363.96
clock power at TT, mW       2.604 -> 2.918      2.313 -> 2.344
==========================  ==================  ==================

The eight-slice top's cell area rises by 3.9%, nearly all of it the 1,264
hold buffers more, and its clock power by 12% (0.31 mW). The six-slice top
loses 270 hold buffers and gains 1,020 LVT cells; which repair stage moved
them was not traced. The total power of either block rises by less than
0.2%.

Not checked
-----------

* The cause of the eight-slice top's later register clock against its
  slice pins, against release 1.5's layout, was not traced beyond the tree
  stage's report.
* The metal-only ECO stage was not rehearsed on these layouts.
