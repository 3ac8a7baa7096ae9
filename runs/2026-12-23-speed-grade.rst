Release 1.3: the 950 MHz speed grade
====================================

Where the period goes
---------------------

Release 1.2's final layouts were timed with clk_core at 1.052 ns and the
grade's budgets, each level alone and both levels flat, by path class. The
input and output classes were timed at 1.176 ns as well, and release 1.1's
layouts at both periods, to find what moved the input class between the two
releases (R9). ``make grade-paths GRADE_FROM=FOLDER GRADE_PERIOD=PS`` runs
``scripts/grade_paths.tcl`` on a build folder's final databases and
parasitics, setup at SS and hold at FF, and writes one report for each level
and corner to ``build/grade/``. Flat runs read both final netlists with the
slice's parasitics on every copy and take the port budgets from the top's
own registers, as flat timing does.

=====================  ========================================  =============================
Run                    Layouts                                   Command
=====================  ========================================  =============================
``grade-paths-1``      release 1.2 (tag ``v1.2`` built again)    ``make grade-paths``, 1052 ps
``grade-paths-2``      release 1.2                               ``make grade-paths``, 1176 ps
``grade-paths-3``      release 1.1 (``rebuild-v1.1-1``)          ``make grade-paths``, 1176 ps
``grade-paths-4``      release 1.1                               ``make grade-paths``, 1052 ps
``grade-paths-bad-1``  the release 1.2 slice, broken on purpose  ``make grade-paths-bad``
=====================  ========================================  =============================

All five runs used commit ``77e6979`` of the script. ``rebuild-v1.1-1``
built tag ``v1.1`` (``5f3dbaf``) into an empty build folder (``make
slice-final``, then ``make top-final tcpnorm-views``, ``THREADS=4``, 8
minutes). Its cells, LVT cells and hold buffers equal those of
``release-figures-1``, and the census of the release 1.2 build equals
``release-figures-2`` (section Costs before). Neither build was compared
byte for byte with the databases of the recorded sign-off runs.

The figures come from the flow's own extraction (``final.spef``, the kit's
one set of RC rules), not from the sign-off's. At 1.176 ns they give setup
+103.2 ps in the slice and +41.1 ps at the top (``grade-paths-2``), where
the sign-off gave +109.6 ps (``slice-signoff-9``) and +50.8 ps
(``top-signoff-12``), and +41.1 ps is the figure of the flow's own final
timing of that top (``top-cluster-32``). Hold at FF reads +5.1 ps in the
slice, +8.4 ps at the top and +5.3 ps flat, against +4.5 and +8.4 ps at
sign-off and +4.5 ps in ``flat-timing-9``, which read the sign-off's
parasitics. Whether the sign-off reads setup 6 to 10 ps higher at 1.052 ns
as well was not checked.

Classes at 1.052 ns
~~~~~~~~~~~~~~~~~~~

An endpoint is counted in the class of its worst path, and the endpoint
counts are those of the setup run. The hold run at FF times fewer
endpoints at the top, because the crossings and resets have no hold check,
and its worst path to an endpoint may start in another class. TNS is the
sum of the negative slacks. All figures are from ``grade-paths-1``.

Slice ``tcpnorm_slice``:

==========================  =========  =========  =========  =======  ========
Class                       Endpoints  Setup WNS  TNS        Failing  Hold WNS
==========================  =========  =========  =========  =======  ========
input ports                 585        +277.1 ps  0          0        +5.1 ps
output ports                525        +289.5 ps  0          0        +42.2 ps
scan hops                   8,391      +787.2 ps  0          0        +5.3 ps
SRAM read paths             0
forwarding select and PAWS  1,911      -20.8 ps   -86.0 ps   13       +12.5 ps
option walk                 353        +32.6 ps   0          0        +32.5 ps
rewrite and checksum        1,173      -19.4 ps   -36.2 ps   2        +9.3 ps
other register paths        4,998      +75.7 ps   0          0        +5.9 ps
all                         17,936     -20.8 ps   -122.3 ps  15       +5.1 ps
==========================  =========  =========  =========  =======  ========

No endpoint's worst path starts at an SRAM output, because each read
register's worst path starts at a forwarding select register. Timed from
the SRAM outputs alone, the 240 read endpoints keep +702.6 ps of setup and
+153.3 ps of hold. The 15 failing endpoints are 2 bits of
``u_state.segment_end_s6`` (from ``header_s5``), 11 of ``u_state.row_s7``
(from ``header_s6``) and 2 of ``u_rewrite.checksum_sum_s9`` (from
``u_rewrite.odd_position_s8``).

Top ``tcpnorm``, with the slices as their timing views:

==========================  =========  =========  ===========  =======  ========
Class                       Endpoints  Setup WNS  TNS          Failing  Hold WNS
==========================  =========  =========  ===========  =======  ========
header inputs (pin to T0)   553        +105.7 ps  0            0        +8.4 ps
T0 to T1                    2,189      +19.2 ps   0            0        +21.3 ps
T1 to slice pins            4,625      +379.5 ps  0            0        +22.0 ps
slice pins to R1            2,108      +334.1 ps  0            0        +14.9 ps
R1 to R2                    503        -18.2 ps   -79.4 ps     6        +25.5 ps
header outputs (R2 to pin)  521        +63.3 ps   0            0        +49.0 ps
configuration and counters  495        -82.9 ps   -1,860.9 ps  51       +23.4 ps
ring crossings              1,152      +29.9 ps   0            0        +15.9 ps
resets                      165        +128.9 ps  0            0        +24.6 ps
scan hops                   6,032      +92.3 ps   0            0        +10.8 ps
all                         18,343     -82.9 ps   -1,940.3 ps  57       +8.4 ps
==========================  =========  =========  ===========  =======  ========

The 51 failing endpoints of configuration and counters are 35 bits of the
32-bit counters ``u_config.gen_counter[*].count_value`` (the worst from
``gen_counter[1].count_value[0]`` to ``count_value[31]``), 15 bits of
``u_offset_gen.offset`` from ``u_offset_gen.header_count``, and the enable
of the clock gate copy ``u_config.gen_counter[0].u_counter_gate.u_icg_split2``
from ``hdr_in_valid``. The other six are bits of ``u_return.hdr_out_data``.
The resets class holds the synchronizers and the reset registers
(``u_core_reset_sync``, ``top_reset_*``, ``slice_reset_n``) and every path
that starts at them. The ring crossings are timed against their
``set_max_delay`` bound, without clock latency.

Both levels flat:

==========================  =========  =========  ===========  =======  ========
Class                       Endpoints  Setup WNS  TNS          Failing  Hold WNS
==========================  =========  =========  ===========  =======  ========
header inputs (pin to T0)   553        +105.7 ps  0            0        +8.4 ps
T0 to T1                    2,189      +19.2 ps   0            0        +21.3 ps
T1 to slice registers       4,633      +379.2 ps  0            0        +22.1 ps
slice registers to R1       2,108      +330.0 ps  0            0        +14.5 ps
R1 to R2                    503        -18.2 ps   -79.4 ps     6        +25.5 ps
header outputs (R2 to pin)  521        +63.3 ps   0            0        +49.0 ps
configuration and counters  495        -82.9 ps   -1,860.9 ps  51       +23.4 ps
ring crossings              1,152      +29.9 ps   0            0        +15.9 ps
resets                      165        +128.9 ps  0            0        +24.6 ps
scan hops                   73,160     +92.3 ps   0            0        +5.3 ps
forwarding select and PAWS  15,288     -20.8 ps   -687.9 ps    104      +12.5 ps
option walk                 2,824      +32.6 ps   0            0        +32.5 ps
rewrite and checksum        9,384      -19.4 ps   -289.9 ps    16       +9.3 ps
other register paths        39,984     +75.7 ps   0            0        +5.9 ps
all                         152,959    -82.9 ps   -2,918.2 ps  177      +5.3 ps
==========================  =========  =========  ===========  =======  ========

Flat timing adds nothing of its own at 1.052 ns: each slice class is the
slice's, eight times over, and each top class the top's. The paths that
cross the boundary keep over 330 ps of setup. The top's own 5,970
registers have the same mean clock in both views (462.4 ps at SS), while
the mean over the registers of both levels is 466.9 ps.

Ten worst paths
~~~~~~~~~~~~~~~

Distinct paths are those of distinct start and end registers, bit indices
aside. Stages and cell delay count the cells between the launching and the
capturing register, without the launching clock to output. Skew is the
capture clock less the launch clock as the check takes them (late launch,
early capture for setup), and the credit is the reconvergence credit that
the check returns. All figures are from ``grade-paths-1`` at SS.

Slice:

========  ==========================  ========================================================  ======  ========  =======  ========  =======
Slack     Class                       Start to end                                              Stages  Cells     Wires    Skew      Credit
========  ==========================  ========================================================  ======  ========  =======  ========  =======
-20.8 ps  forwarding select and PAWS  ``header_s5`` to ``u_state.segment_end_s6``               22      875.8 ps  3.5 ps   -36.8 ps  7.0 ps
-19.4 ps  rewrite and checksum        ``u_rewrite.odd_position_s8`` to ``checksum_sum_s9``      28      879.4 ps  5.6 ps   -41.3 ps  7.0 ps
-13.0 ps  forwarding select and PAWS  ``header_s6`` to ``u_state.row_s7``                       23      867.7 ps  3.8 ps   -40.5 ps  7.0 ps
+3.1 ps   forwarding select and PAWS  ``u_state.select_s8`` to ``u_state.row_s7``               22      842.7 ps  25.3 ps  -38.2 ps  7.0 ps
+3.2 ps   rewrite and checksum        ``u_rewrite.field_position_s7`` to ``old_sum_s8``         23      856.5 ps  6.6 ps   -38.9 ps  7.0 ps
+19.9 ps  forwarding select and PAWS  ``u_state.row_s7`` to ``u_state.row_s7``                  15      826.6 ps  14.3 ps  -41.4 ps  30.5 ps
+32.6 ps  option walk                 ``u_parser.walk[*].entry`` to ``walk[*].scale_shift_in``  18      814.7 ps  4.7 ps   -36.5 ps  7.0 ps
+41.2 ps  option walk                 ``header_s1`` to ``u_parser.walk[*].entry``               14      786.1 ps  9.5 ps   -35.7 ps  7.0 ps
+42.0 ps  option walk                 ``header_s2`` to ``u_parser.walk[*].scale_shift_in``      19      781.9 ps  4.9 ps   -31.0 ps  7.0 ps
+48.9 ps  option walk                 ``header_s4`` to ``u_parser.s5_ws_shift``                 19      780.7 ps  5.1 ps   -35.0 ps  7.0 ps
========  ==========================  ========================================================  ======  ========  =======  ========  =======

Top:

========  ==========================  =============================================================  ======  ========  ========  =========  =======
Slack     Class                       Start to end                                                   Stages  Cells     Wires     Skew       Credit
========  ==========================  =============================================================  ======  ========  ========  =========  =======
-82.9 ps  configuration and counters  ``u_config.gen_counter[*].count_value`` to ``count_value``     28      913.0 ps  50.9 ps   -79.9 ps   18.4 ps
-76.1 ps  configuration and counters  ``u_offset_gen.header_count`` to ``u_offset_gen.offset``       28      918.5 ps  12.9 ps   -58.3 ps   32.3 ps
-74.6 ps  configuration and counters  ``hdr_in_valid`` to ``u_counter_gate.u_icg_split2``            12      286.9 ps  75.4 ps   -151.6 ps  0
-18.2 ps  R1 to R2                    ``u_return.gather_data`` to ``u_return.hdr_out_data``          8       717.9 ps  97.7 ps   -69.7 ps   18.4 ps
+19.2 ps  T0 to T1                    ``u_ingress.input_data`` to ``broadcast_copy_data``            7       690.9 ps  139.9 ps  -46.7 ps   18.4 ps
+22.6 ps  configuration and counters  ``hdr_in_valid`` to ``u_offset_gen.u_count_gate.u_icg``        7       217.2 ps  65.9 ps   -145.2 ps  0
+24.0 ps  configuration and counters  ``u_return.gather_count`` to ``u_counter_gate.u_icg``          8       580.4 ps  114.3 ps  -78.1 ps   24.5 ps
+25.3 ps  R1 to R2                    ``u_return.gather_valid`` to ``u_return.hdr_out_valid``        8       626.4 ps  133.4 ps  -64.2 ps   18.4 ps
+29.9 ps  ring crossings              ``u_ring_node.request_address`` to ``u_config.response_data``  12      806.2 ps  103.2 ps  none       0
+39.6 ps  R1 to R2                    ``u_return.gather_verdict`` to ``u_return.hdr_out_verdict``    7       634.5 ps  89.1 ps   -69.0 ps   18.4 ps
========  ==========================  =============================================================  ======  ========  ========  =========  =======

The ring crossing is a ``set_max_delay -ignore_clock_latency`` bound, so it
has no skew. The flat run's ten worst interleave these two lists, with the
slice paths at the same slacks.

Most of a register path's skew is the 5% derate on each side of the
tree. It accounts for about 23 ps in the slice, whose registers are
clocked near 229 ps at SS, and about 46 ps at the top, near 462 ps. The
rest is the launching register clocked after the capturing one, by 8 to 18
ps on the slice's paths above and by up to 34 ps on the top's. The credit
gives back 7 ps in the slice and 18 to 32 ps at the top. A port path gets
no credit, because its budget counts from a reference register whose tree
the timer does not share with the capturing register.

Header input and output paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The worst pin to T0 path at SS and at FF, and the worst R2 to pin path at
SS, from ``grade-paths-1``. Lengths are the routed lengths of the nets.
Every header input crosses the bottom row of slices from its pin on the
bottom edge, so the first net of each of these paths is over 100 um long.

===============================  ==================================  ================================
Part                             ``hdr_in_data[167]``, SS setup      ``hdr_in_data[188]``, FF hold
===============================  ==================================  ================================
reference register clock (late)  493.8 ps                            233.3 ps (early)
budget and port driver           496.9 ps (470 ps and 26.9 ps)       6.6 ps (0 and 6.6 ps)
port buffer                      90.0 ps (``BUFx2``)                 25.7 ps (``BUFx2``)
wire over the bottom row         16.2 ps (131.7 um net)              9.1 ps (106.2 um net)
repeaters                        167.2 ps (two ``BUFx2``)            none
other wires                      20.8 ps (142.3 um of nets)          1.1 ps
ownership decode                 none on a data bit                  none on a data bit
hold delay cells                 none                                15.2 ps (``hold16149``)
data arrival                     1,284.8 ps                          291.0 ps
T0 clock (early, late for hold)  419.6 ps                            266.7 ps
T0 clock, mid                    450.6 ps (11.8 ps before the mean)  250.0 ps (0.4 ps after the mean)
uncertainty                      35.0 ps                             8.0 ps
T0 setup or hold time            46.1 ps                             8.0 ps
slack                            +105.7 ps                           +8.4 ps
===============================  ==================================  ================================

The worst path through the ownership decode (``hdr_in_meta[9]`` to
``u_ingress.input_valid[5]``) keeps +142.4 ps at SS. Its cells take 248.4
ps: the port buffer 52.3 ps, three inverters 127.9 ps and the ``AND4x1`` of
the decode 68.1 ps.

The 74 ps by which T0 is clocked before the budget's reference in this
path is mostly derate. The reference's late arrival is 31.4 ps after its
mid arrival, the capturing register's early arrival 31.0 ps before its own,
and the register's mid arrival is 11.8 ps before the mean. Over all 554 T0
registers the mid arrival is 447.0 to 474.4 ps, 6.0 ps before the mean on
average. Likewise the clock gate copy of the header counter is clocked
93.4 ps before the mean, not 152 ps.

================================  ================================================
Part                              ``hdr_out_data[239]``, SS setup
================================  ================================================
R2 clock (late)                   486.0 ps (mid 454.4 ps)
clock to output                   135.2 ps
buffers                           200.5 ps (``INVx1`` and ``BUFx3``)
wires                             51.4 ps (36.2 ps on the 117.0 um net to the pin)
data arrival                      873.1 ps
reference register clock (early)  431.1 ps
reconvergence credit              18.4 ps
uncertainty                       35.0 ps
output budget                     530.0 ps
slack                             +63.3 ps
================================  ================================================

Port classes at both periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS and hold at FF (``grade-paths-1`` and ``grade-paths-2``). Hold
does not depend on the period, and every hold figure is the same at both.
"Input to register" is flat timing's class, the worst path from any input
to any register or clock gate, whatever its class here.

================================  =========  =========  ========
Level and class                   1.176 ns   1.052 ns   Hold, FF
================================  =========  =========  ========
slice, input ports                +351.5 ps  +277.1 ps  +5.1 ps
slice, output ports               +363.9 ps  +289.5 ps  +42.2 ps
top, header inputs (pin to T0)    +229.7 ps  +105.7 ps  +8.4 ps
top, header outputs (R2 to pin)   +187.3 ps  +63.3 ps   +49.0 ps
top, input to register            +49.4 ps   -74.6 ps   +8.4 ps
flat, header inputs (pin to T0)   +229.7 ps  +105.7 ps  +8.4 ps
flat, header outputs (R2 to pin)  +187.3 ps  +63.3 ps   +49.0 ps
flat, input to register           +49.4 ps   -74.6 ps   +8.4 ps
================================  =========  =========  ========

The slice's ports lose 0.6 of the period change, since their budgets are
40% of the period. The top's header ports lose all 124 ps, since their
budgets are absolute.

Input class between releases 1.1 and 1.2 (R9)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The README gives flat input paths of +51.6 ps at SS and +9.0 ps at FF for
release 1.2 (``flat-timing-9``), and release 1.1's record gives +153.4 ps
at SS (``flat-timing-5``). Both figures are the worst path from any input
to any register or clock gate, and in both releases that path is not a
header input to T0. It ends on the enable of
``u_config.gen_counter[0].u_counter_gate.u_icg_split2``, a copy that the
tree step made of the header counter's clock gate, whose enable comes
straight from ``hdr_in_valid``. Release 1.1 built again from its tag
(``grade-paths-3``) and release 1.2 (``grade-paths-2``) were compared with
the same script and constraints at 1.176 ns:

======================================  ===============  ===============
Figure, SS at 1.176 ns                  Release 1.1      Release 1.2
======================================  ===============  ===============
input to register (the count enable)    +159.2 ps        +49.4 ps
the same in flat timing's record        +153.4 ps        +51.6 ps
pin to T0                               +192.4 ps        +229.7 ps
top's own mean clock (flat and alone)   519.0 ps         462.4 ps
mean clock over all registers, flat     507.9 ps         466.9 ps
T0 clock, mid, against the own mean     -2.6 ps          -6.0 ps
gate copy clock, mid, against the mean  -17.2 ps         -93.4 ps
capture less launch clock               -86.5 ps         -151.6 ps
port driver                             27.4 ps          15.1 ps
cells on the enable path                5, 230.2 ps      12, 286.9 ps
wires on the enable path, their nets    79.4 ps, 497 um  75.4 ps, 530 um
hold delay cells on the path            none             none
clock gate setup time                   88.2 ps          92.6 ps
======================================  ===============  ===============

The count enable lost 109.8 ps. Of that, 65.1 ps is the clock: the gate
copy is clocked 76.2 ps further ahead of the top's mean than in release
1.1, less 11 ps of derate on a tree that is 57 ps shorter. The enable's
path takes 40.3 ps more, since timing repair now carries ``hdr_in_valid``
through twelve cells (eight of them inverters) where release 1.1 had
five, and the gate's setup time grew by 4.4 ps. No hold delay cell sits on
either path, the wire delay is about the same, and T0 is not
the cause: its clock stays within 6 ps of the mean and its pin paths
gained 37.3 ps. Neither is the choice of mean, because flat timing and the
top's sign-off both count the budget from the top's own registers, whose
mean is the same in both views of each release.

This is the hazard that the plan keeps T0 clear of. A clock gate enabled
from a header input is clocked ahead of its registers by its own branch of
the tree, and the counter's gates are. At 1.052 ns the count enable fails
by 74.6 ps in release 1.2 (``grade-paths-1``), where release 1.1 would keep
+35.2 ps (``grade-paths-4``).

Not checked
~~~~~~~~~~~

- No sign-off timing was run at 1.052 ns. Every figure here comes from the
  flow's parasitics, which read 6 to 10 ps lower in setup than the
  sign-off's at 1.176 ns.
- The release 1.1 slice was timed against release 1.2's slice constraints,
  whose hold budgets are smaller. Its hold at FF (-11.9 ps, 481 failing
  slice input endpoints in ``grade-paths-3``) is therefore not a release
  1.1 figure and is not used. Its top and flat figures use the top's
  constraints, which are the same in both releases apart from the period
  variable.
- The reconvergence credit is taken as the timer returns it. Path-based
  analysis was not tried.
- ``make grade-paths-bad`` (``grade-paths-bad-1``) was seen to fail on a
  slice whose parasitics hold one net ("29735 loaded drivers without
  parasitics") and on a class table without the slice's register class
  ("4998 endpoints fall in no class"). No run had a report line that could
  not be read.

Costs before
------------

Release 1.2's cells and hold buffers, as the census scripts count them on
the final databases of the build that ``grade-paths-1`` timed (run
``costs-before-1``: ``scripts/hold_census.tcl`` at FF,
``scripts/clock_census.tcl`` at SS and ``scripts/cell_counts.py``). Every
figure equals that of ``release-figures-2``. The block is eight slices and
the top's own cells.

==================  =================  ============  =============
Figure              ``tcpnorm_slice``  ``tcpnorm``   Block
==================  =================  ============  =============
cells at placement  27,163             25,405        242,709
cells, final        28,791             26,588        256,916
cell area           4,787.47 um2       4,056.45 um2  42,356.21 um2
LVT cells           1,891              2,261         17,389
LVT cell area       214.44 um2         232.39 um2    1,947.91 um2
taps                968                2,128         9,872
macros              8 SRAMs            8 slices      64 SRAMs
==================  =================  ============  =============

Hold buffers by the class of the path of least hold slack through each:

==========================  =================  ==============  =====
Class                       ``tcpnorm_slice``  ``tcpnorm``     Block
==========================  =================  ==============  =====
slice inputs                1,101 (105.0 um2)                  8,808
slice inputs, scan          9 (0.8 um2)                        72
top inputs                                     361 (29.8 um2)  361
register to register                           1 (0.1 um2)     1
register to register, scan  69 (5.1 um2)       96 (7.3 um2)    648
total                       1,179 (110.9 um2)  458 (37.1 um2)  9,890
==========================  =================  ==============  =====

Power at TT on the bench workload, at 1.176 ns, as the sign-off's power
check gave it (``slice-signoff-9`` and ``top-signoff-12``, runs/signoff.csv
and the tables of ``release-figures-2``). Logic is the level's power less
its macros', clock included. Power at 1.052 ns was not measured.

=======  =================  =============================
Figure   ``tcpnorm_slice``  ``tcpnorm``
=======  =================  =============================
total    57.438 mW          480.242 mW, with eight slices
leakage  1.037 mW           0.007 mW
clock    1.225 mW           2.754 mW
logic    3.788 mW           20.739 mW
macros   53.650 mW          459.503 mW (the eight slices)
=======  =================  =============================

The block's 480.242 mW counts each slice at the power of its own workload,
a header in every cycle, and the SRAMs twice over (README, notes on the
figures).

The grade's fixes
-----------------

The specification's section Speed grade gives the plan. Each failing class
of ``grade-paths-1`` was taken from its paths:

- Synthesis alone at 1.052 ns did not mend the top. Its timing, by ideal
  clocks and fan-out wires before repair, still left -125.7 ps at
  ``u_offset_gen.offset[15]`` and -123.8 ps at a counter's bit 31, and its
  layout estimate met the clock with 5 ps to spare on the counters' 28-gate
  carry, so it saw no reason to build it otherwise.
- The counters count in two 16-bit halves. A register that is set exactly
  while the low half is all ones is the high half's carry, so no carry runs
  through 32 bits in one cycle. The bench's wrap test (a counter written
  to 0xFFFFFFFE and counted past 0) takes the high half's carry.
- The offset generator runs its first two rounds a cycle early, for the
  header count and the count plus one, and the registered accept picks the
  one that is the next header's count. The last two rounds alone stand in
  front of the offset register. The count is clocked in every cycle and
  loads through a multiplexer. A KEY_HI write reaches the offsets one cycle
  later than before (interface description, Requests that meet).
- CNT_IN is clocked in every cycle and counts through a multiplexer on the
  edge that samples the header, as before, so no clock gate's enable comes
  from ``hdr_in_valid`` (R9). The verdict counters keep their gates.
- R1 to R2 (-18.2 ps) and the slice's two classes (-20.8 ps) were left to
  the flow's repair at the grade's period.

Each change keeps the latency of every header at 16 cycles. The bench
passed its 16 runs in Verilator on the changed RTL before the layout was
built (``bench-rtl-13``; ``bench-rtl4-13`` with the four-state and random-start runs, 40 of 40), and the sign-off's bench, coverage and mutant
checks ran on it in every whole run below.

The flow times ``clk_core`` at 1.052 ns from synthesis on. Its own reports
at global route, with estimated parasitics, were +65.4 ps of setup at SS
and +15.0 ps of hold at FF at the top, well inside the 5% of the period
that routing waits for, and the slice closed likewise. Routing the slice at
1.052 ns first left 18 to 20 end-of-line and spacing markers at the SRAM
pin edges, which the router's rounds on the marked nets alone did not
clear. The route stage now also takes the nets of the macro pins around
each marker, in a window that widens by a micron each round, and the slice
routed clean. Synthesis at 1.052 ns gave the slice 0.4% more cell area,
which sized the rows at 348 and moved the outline past its frozen area
(12,686 um2 in a first record run). The slice's floorplan now keeps the
347 rows of the frozen outline (131.976 x 95.850 um), at 54.1% utilization
at the start.

Boundary budgets (R10 and R11)
------------------------------

In the layout flow the top's constraints now give every slice input pin a
min delay of the amount by which its Liberty hold check falls short of the
budget, counted from the slice's mean register clock, and re-read them
before each hold repair. A study on a copy of release 1.2's top at FF
(``r10-min-delay-semantics``) showed that a min delay to a slice pin
replaces the pin's Liberty hold check and keeps its clock latency,
uncertainty and library hold time, that a negative value would loosen the
check (so none is given), and that the hold repair mends it: 32 ends of
slice 7's ``hdr_in_offset`` under a 60 ps min delay went from -38.0 ps to
+26.2 ps. Sign-off keeps timing each pin by its Liberty check.

On the first release 1.3 layouts (``build-13-1``) every bus arrived 13 ps
or more after release 1.2's budgets (``slice-input-budgets-13``), so the
bound added no delay there. With the bound in place, the margin only has to
cover the 7.1 ps between this check and flat timing (``hdr_in_offset`` on
release 1.2, ``r10-budgets-r12`` against ``flat-timing-9``), so it was set
to 8 ps and every budget raised to the bus's release 1.2 arrival less 8 ps.

The setup shares were set from the top's paths on ``build-13-1``
(``boundary-paths-1``): at 1.052 ns the top's latest slice input arrived
476.2 ps after the slices' mean clock and its paths from the slice outputs
to R1 needed 489.4 ps, against its 40% (420.8 ps). Half the period on each
side (526 ps) covers both. Both levels were then built with the new
budgets and shares (``build-14-1``), and the top's output paths needed
566.1 ps (``boundary-paths-2``): the path from slice 1's
``hdr_out_verdict[6]`` through the return combine into
``u_return.gather_count`` had +302.6 ps of setup on the slice's real arcs,
so the top's repair left it slow. An output share of 60% was built next
(``build-14-2``), and the slice's detailed routing stopped with 45 markers
at its SRAM pin columns. Instead, the top's constraints now hold the shares
in the flow as they hold the hold budgets (R11): each slice input pin gets
a max delay of the period less the excess of its Liberty check over the
share, and each slice output pin a max delay through it of the period less
the time by which the slice could launch later than its arc. A probe on the
release run's top showed the expected requirements (+61.9 ps through the
``hdr_out_verdict[6]`` path above where the real arcs give +302.6 ps). On
``build-14-3`` the top's timing at SS went from -62.6 ps after the tree to
+36.3 ps after repair and +45.4 ps at the end of the flow.

=================  ==============  ==============  =========================  =========================
Check              Before          After           Run before                 Run after
=================  ==============  ==============  =========================  =========================
input share        476.2 ps        426.1 ps        ``boundary-paths-1``       ``boundary-paths-3``
output share       489.4 ps        449.8 ps        ``boundary-paths-1``       ``boundary-paths-3``
top's share        420.8 ps        526.0 ps
=================  ==============  ==============  =========================  =========================

=================  ========  ===========  ========  ===========
Bus                Before    Arrival      After     Arrival
=================  ========  ===========  ========  ===========
``hdr_in_data``    1 ps      20.0 ps      17 ps     26.5 ps
``hdr_in_meta``    5 ps      21.1 ps      21 ps     33.6 ps
``hdr_in_offset``  21 ps     34.2 ps      37 ps     51.6 ps
``hdr_in_valid``   1 ps      39.2 ps      17 ps     30.9 ps
``hdr_in_pass``    12 ps     53.2 ps      28 ps     63.9 ps
``rst_core_n``     22 ps     47.9 ps      38 ps     66.8 ps
``scan_in``        1 ps      29.6 ps      17 ps     22.3 ps
=================  ========  ===========  ========  ===========

The arrivals are the earliest of every slice at FF after the slices' mean
clock, before on ``build-13-1`` (``slice-input-budgets-13``) and after on
``build-14-3`` (``slice-input-budgets-14``). Both checks fail on their bad
cases in ``make signoff`` (budgets raised by 40 ps, and the shares at 40%).
The raised budgets moved hold delay from the eight slices to the top
(``hold-census-13``, ``costs-after-1`` and ``hold-census-14``):

==========================  ==============  ==============
Hold buffers                Before          After
==========================  ==============  ==============
slice, on slice inputs      1,109           503
slice, all                  1,199           531
top, on slice inputs        0               1,922
top, all                    733             2,335
block                       10,325          6,583
==========================  ==============  ==============

Closure at both grades
----------------------

The layouts of the first release run (``build-13-1``, commit ``78fabbf``;
``slice-signoff-10``, ``top-signoff-13``, ``slice-950-signoff-1`` and
``top-950-signoff-1``, and ``make-signoff-6``) were built again with the
boundary's new shares and budgets (``build-14-3``, commit ``742d476``; a
second clean checkout built byte-equal layouts) and signed off whole at
each grade with ``--record``. Every run ended with SIGNOFF PASS, the goals
included. ``make signoff`` (``make-signoff-7``, 119 minutes) then rebuilt
both levels in a clean checkout of ``2af666c`` (tag ``v1.3.1``), with GDS
byte-equal to ``build-14-3``'s, and ran the four whole runs with
``--release``: each ended with SIGNOFF PASS with the figures below, and
every own check and bad case passed, flat timing at both periods among
them.

======================  ====================  =======================  ==================  =====================
Figure                  Slice, 1.176 ns       Slice, 1.052 ns          Top, 1.176 ns       Top, 1.052 ns
======================  ====================  =======================  ==================  =====================
run                     ``slice-signoff-11``  ``slice-950-signoff-2``  ``top-signoff-14``  ``top-950-signoff-2``
setup at SS             +166.4 ps             +42.4 ps                 +179.3 ps           +55.3 ps
hold at FF              +2.3 ps               +2.3 ps                  +0.9 ps             +0.9 ps
throughput              850.3 Mheaders/s      950.6 Mheaders/s         850.3 Mheaders/s    950.6 Mheaders/s
power at TT (workload)  57.341 mW             63.934 mW                479.574 mW          534.536 mW
IR drop, VDD and VSS    0.33%, 0.37%          0.37%, 0.41%             1.73%, 1.84%        1.93%, 2.05%
======================  ====================  =======================  ==================  =====================

The slice's worst setup path at both periods now runs through the
parser's option walk (``u_parser.walk[2].entry[30]`` to
``u_parser.walk[3].scale_shift_in[0]``), and its worst hold endpoint is a
scan input of a slice register at FF, as before. The top's worst hold
endpoint at FF is a header input register (``hdr_in_data[463]`` into
``u_ingress.input_data[463]``), +0.9 ps at sign-off where the flow read
+6.7 ps or more on that class; the top's repair margin of 15 ps is
spent by the sign-off's extraction on this path. Flat timing across both
levels (``flat-timing-10``) passes at both periods: at 1.176 ns register
paths +165.2 ps at SS and +2.4 ps of hold at FF, input paths +194.1 ps and
+0.5 ps, outputs +241.9 ps; at 1.052 ns register paths +41.2 ps, input paths +70.1 ps and outputs +117.9 ps at SS, with the same hold at FF. The core
clock's spread over the 73,267 flip-flops of both levels is 42.8 ps at SS
(55.0 ps on ``build-13-1``).

Costs after
-----------

The census of the final layouts (``costs-after-2``: ``make
release-figures`` on the final databases and sign-off runs of
``build-14-3``), beside release 1.2's and the first release 1.3 layouts'
(``costs-after-1``). Power is the sign-off's power check at TT on the bench
workload: release 1.2 at 1.176 ns from ``slice-signoff-9`` and
``top-signoff-12``, at 1.052 ns from ``power-before-950-1`` and
``power-before-950-2`` (each level's power check alone, so the top's figure
holds its own cells only), and release 1.3 from its whole runs.

=========================  ============  ============  ============  ============  ============  ============  =============  =============  =============
Figure                     Slice, 1.2    Slice, 1.3a   Slice, 1.3    Top, 1.2      Top, 1.3a     Top, 1.3      Block, 1.2     Block, 1.3a    Block, 1.3
=========================  ============  ============  ============  ============  ============  ============  =============  =============  =============
cells at placement         27,163        27,279        27,343        25,405        26,665        27,053        242,709        244,897        245,797
cells, final               28,791        28,751        28,120        26,588        27,551        29,206        256,916        257,559        254,166
cell area                  4,787.5 um2   4,796.4 um2   4,725.4 um2   4,056.5 um2   4,168.6 um2   4,333.5 um2   42,356.2 um2   42,539.7 um2   42,136.4 um2
LVT cells                  1,891         1,336         1,331         2,261         4,038         2,959         17,389         14,726         13,607
LVT cell area              214.4 um2     136.9 um2     135.0 um2     232.4 um2     354.6 um2     291.3 um2     1,947.9 um2    1,449.7 um2    1,371.5 um2
hold buffers               1,179         1,199         531           458           733           2,335         9,890          10,325         6,583
=========================  ============  ============  ============  ============  ============  ============  =============  =============  =============

The columns 1.3a are the first release 1.3 layouts. Hold buffers by class
on the final layouts: the slice has 503 on slice inputs, 6 on slice inputs
in scan and 22 on scan hops; the top has 1,922 on slice inputs (1,223
pins), 337 on its header inputs, 73 on scan hops and 1 between registers.
The 268 buffers on the paths from the slice outputs to R1 of the first
layouts are gone. Power at TT on the bench workload:

===================  ===========  ===========  ===========  ===========
Figure               1.2, 1.176   1.3, 1.176   1.2, 1.052   1.3, 1.052
===================  ===========  ===========  ===========  ===========
slice, total         57.438 mW    57.341 mW    64.039 mW    63.934 mW
slice, leakage       1.037 mW     1.036 mW     1.037 mW     1.036 mW
slice, clock         1.225 mW     1.166 mW     1.355 mW     1.291 mW
slice, logic         3.788 mW     3.692 mW     4.155 mW     4.050 mW
top, own cells       20.739 mW    20.842 mW    22.938 mW    23.063 mW
top, leakage         0.007 mW     0.007 mW     0.007 mW     0.007 mW
top, clock           2.754 mW     2.748 mW     3.057 mW     3.055 mW
block                480.242 mW   479.574 mW   not run      534.536 mW
===================  ===========  ===========  ===========  ===========

Logic is a level's power less its macros', clock included, and the top's
own cells are its power less the eight slices'. The SRAMs count at 2 mW at
1.176 ns and at 2.24 mW at 1.052 ns.

What the grade costs the 850 MHz part, the final release 1.3 layouts
against release 1.2 at 1.176 ns: the block's cell area falls by 0.5%
(219.8 um2), its leakage by 0.1% (8.303 to 8.295 mW) and its logic power
by 1.3% (51.043 to 50.378 mW), so no figure rises by 10%. The top's own
cells rise by 9.8% in count and 6.8% in area, and its LVT cells by 31%
(698 more). Most of the top's growth is the 1,877 added hold buffers, which
the higher slice hold budgets moved out of the eight slices (each slice
has 668 fewer than on the first layouts). The rest comes from the repair
at 1.052 ns on the top's late classes (T0 to T1 and R1 to R2 across the band, the offset
generator's rounds and the counters) and on the paths that the held
setup shares tightened. The slice's LVT cells fall by 560.

LVT cells by path class
~~~~~~~~~~~~~~~~~~~~~~~

``lvt-trace-1`` (``make grade-paths-top-SS grade-paths-slice-SS
GRADE_LVT=1`` at 1.052 ns, on release 1.2's final databases and on
``build-14-3``'s, with the flow's extracted parasitics) gives each LVT cell
the class of the worst setup path through its output, and that path's
slack. A cell with no constrained path through it (the clock trees, ties)
counts as untimed. No hold buffer is LVT on either release, so none of the
added hold buffers is among the added LVT cells.

==============================  ==========  ==========  ======  =====================
Class at the top                1.2 cells   1.3 cells   change  1.3 worst / median ps
==============================  ==========  ==========  ======  =====================
T0 to T1                        188         386         +198    +45.4 / +178.7
header outputs                  154         348         +194    +96.9 / +178.2
configuration and counters      669         859         +190    +50.9 / +128.9
header inputs                   9           135         +126    +111.0 / +211.6
ring crossings                  341         389         +48     +68.8 / +189.4
slice pins to R1                0           41          +41     +401.2 / +442.6
T1 to slice pins                8           39          +31     +274.5 / +604.6
resets                          13          15          +2      +195.9 / +284.3
scan hops                       1           0           -1
untimed (clock tree and ties)   303         290         -13
R1 to R2                        575         457         -118    +67.9 / +168.8
total                           2,261       2,959       +698
==============================  ==========  ==========  ======  =====================

The added LVT cells sit on the classes that failed at 1.052 ns before
(T0 to T1, the counters) and on the port classes whose budgets do not
scale with the period (470 ps in, 530 ps out). On the final layouts the
header classes' LVT cells lie on paths with at least 96.9 ps of slack at
1.052 ns; the flow has no step that swaps a cell back to RVT once its path
has slack (no power recovery), and which stage swapped each cell was not
read. The slice's LVT cells by
the same trace: forwarding select and PAWS 843 to 525, option walk 304 to
115, rewrite and checksum 179 to 125, clock tree 564 to 565, other register
paths 1 and 1.

Sign-off check lines of the record runs
---------------------------------------

The verdict, slack and drop lines of the four record runs, from each run's
report::

    tcpnorm_slice: SIGNOFF PASS
      slack setup/func/SS: 0.16636 ns (at least 0), u_parser.walk[2].entry[30]$_DFFE_PP_/QN to u_parser.walk[3].scale_shift_in[0]$_DFFE_PP_/D
      slack output_setup/func/SS: 0.29435 ns (at least 0), hdr_out_data[358]$_DFF_P_/QN to hdr_out_data[358]
      slack hold/func/FF: 0.002334 ns (at least 0), header_s5[463]$_DFF_P_/QN to header_s6[463]$_DFF_P_/SI
      ir    drop/VDD: 0.33186 % (at most 0.8), 2.32 mV at u_state.g_bank[1].g_word[0].u_sram.u_macro (30.088, 77.784)
      ir    drop/VSS: 0.36657 % (at most 0.8), 2.57 mV at u_state.g_bank[0].g_word[1].u_sram.u_macro (38.448, 78.168)
      goals die_area_um2: 12650 (at most 12650)
    tcpnorm: SIGNOFF PASS
      slack setup/func/SS: 0.17934 ns (at least 0), u_ingress.input_data[449]$_DFF_P_/QN to u_ingress.gen_broadcast[0].broadcast_copy_data[449]$_DFF_P_/D
      slack output_setup/func/SS: 0.26639 ns (at least 0), u_return.hdr_out_data[125]$_DFF_P_/QN to hdr_out_data[125]
      slack hold/func/FF: 0.000853 ns (at least 0), hdr_in_data[463] to u_ingress.input_data[463]$_DFF_P_/D
      ir    drop/VDD: 1.7306 % (at most 2.2), 12.1 mV at gen_slice[0].u_slice (71.028, 199.077)
      ir    drop/VSS: 1.8397 % (at most 2.2), 12.9 mV at gen_slice[6].u_slice (496.98, 198.693)
      goals bench_mheaders_per_s: 850.3 (at least 850)
      goals bench_latency_max_cycles: 16 (at most 18)
      goals die_area_um2: 1.4324e+05 (at most 1.4325e+05)
    tcpnorm_slice_950: SIGNOFF PASS
      slack setup/func/SS: 0.042356 ns (at least 0), u_parser.walk[2].entry[30]$_DFFE_PP_/QN to u_parser.walk[3].scale_shift_in[0]$_DFFE_PP_/D
      slack output_setup/func/SS: 0.23235 ns (at least 0), hdr_out_data[358]$_DFF_P_/QN to hdr_out_data[358]
      slack hold/func/FF: 0.002334 ns (at least 0), header_s5[463]$_DFF_P_/QN to header_s6[463]$_DFF_P_/SI
      ir    drop/VDD: 0.37043 % (at most 0.8), 2.59 mV at u_state.g_bank[1].g_word[0].u_sram.u_macro (30.088, 77.784)
      ir    drop/VSS: 0.40914 % (at most 0.8), 2.86 mV at u_state.g_bank[0].g_word[1].u_sram.u_macro (38.448, 78.168)
      goals die_area_um2: 12650 (at most 12650)
    tcpnorm_950: SIGNOFF PASS
      slack setup/func/SS: 0.055344 ns (at least 0), u_ingress.input_data[449]$_DFF_P_/QN to u_ingress.gen_broadcast[0].broadcast_copy_data[449]$_DFF_P_/D
      slack output_setup/func/SS: 0.14239 ns (at least 0), u_return.hdr_out_data[125]$_DFF_P_/QN to hdr_out_data[125]
      slack hold/func/FF: 0.000853 ns (at least 0), hdr_in_data[463] to u_ingress.input_data[463]$_DFF_P_/D
      ir    drop/VDD: 1.9296 % (at most 2.2), 13.5 mV at gen_slice[0].u_slice (71.028, 199.077)
      ir    drop/VSS: 2.0511 % (at most 2.2), 14.4 mV at gen_slice[6].u_slice (496.98, 198.693)
      goals bench_mheaders_per_s: 950.6 (at least 950)
      goals bench_latency_max_cycles: 16 (at most 18)
      goals die_area_um2: 1.4324e+05 (at most 1.4325e+05)

ECO rehearsal
-------------

The rehearsal ran in a clean checkout on the rebuilt layouts
(``eco-rehearsal-5``, layouts byte-equal to ``build-14-3``). The patched
bench passes on the changed RTL and fails on the released RTL, as it must.
The ECO stage put the PAWS strike onto 39 spare gates and 5 spare
flip-flops with 10 gates of the changed netlist, and its own timing of the
patched slice at 1.052 ns read +24.4 ps of setup at SS (+30.5 ps before the
patch) and +3.2 ps of hold at FF.
The four variant sign-off runs, each with ``--record``, ended with
SIGNOFF PASS: ``tcpnorm_slice_eco`` (+164.4 ps at SS, +2.4 ps at FF),
``tcpnorm_eco`` (+179.3 ps, +0.9 ps), ``tcpnorm_slice_eco_950`` (+40.4 ps,
+2.4 ps) and ``tcpnorm_eco_950`` (+55.3 ps, hold +0.9 ps), the frozen layers unchanged.
The first run of ``tcpnorm_slice_eco_950`` stopped before any check,
because its configuration included a modes file that does not exist (the
grade's slice keeps its modes in its timing file). The include was mended,
and both grade variants ran again as make targets of their own in the same
checkout. CI now runs every variant configuration's lock and design
checks, which fail on such an include.

``make eco-rehearsal THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record``
then ran end to end in a clean checkout of ``4580fc3``
(``eco-rehearsal-7``, 101 minutes): the bench passed and failed as above,
the ECO stage read the same +24.4 ps and +3.2 ps, and all four variant runs
ended with SIGNOFF PASS with the same figures (+164.4 / +2.4 ps, +179.3 /
+0.9 ps, +40.4 / +2.4 ps, +55.3 / +0.9 ps). Their rows in
``runs/signoff.csv`` came out unchanged.

A first rehearsal on the layouts before the boundary was set again
(``eco-rehearsal-4``) passed the slice variant's sign-off at 850 MHz and
was stopped when those layouts were replaced.

Not checked
-----------

- Two of the top's mutants survive the locked bench. The survivor bench
  fails on both (README, open list).
- Hold at FF is thin: +0.9 ps at the top and +2.3 ps in the slice.
