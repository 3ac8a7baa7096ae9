TCP option normalizer: design review
====================================

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its budgets.
A second review of the plan worked through the pipeline's reset behaviour,
connection reuse, the ring handshake and the reset release edges. Each
finding below held for the plan as it stood, and the specification
(doc/plan.rst) carries the fix. The last column names the bench run
(``+test=NAME`` of ``tcpnorm_tb``) or the flow run that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - DR1
     - high
     - The return combined four column nets per bit at R2, so about 1,650
       nets crossed the middle of the band, which needed a 76 um band and
       broke the 2.2 to 1 outline.
     - Each return bit is an OR chain from the outer columns towards its
       pin and crosses any cut of the band once (about 1,130 nets, 52 um
       band).
     - Global route of the top: horizontal overflow and track use in the
       band. Outline check.
   * - DR2
     - high
     - NOP was listed among the ends of the option walk, so TS after
       NOP NOP (the common Linux layout) and WS after NOP were never found.
     - A NOP moves the walk on by one byte. A list of 40 NOPs is the longest
       walk and the parser's timing case.
     - ``+test=options``. Placed timing of the walk stages.
   * - DR3
     - high
     - During a core reset alone the ring node still took frames and held its
       request open, then wrote the key into the cleared configuration. An
       acknowledge cleared by a reset one core cycle after it rose was seen
       by the ring side only part of the time, so the access could run
       twice.
     - The core's reset state is synchronized into the ring domain. While it
       shows reset the node raises no request, drops an open one and answers
       its own frames REFUSED. Both handshake sides return to idle on either
       reset.
     - ``+test=ring_access``
   * - DR4
     - medium
     - R1 and R2 left reset two edges before the slices, so after a short
       core reset a header that was in s11 left with its valid set.
     - The synchronized core reset lasts at least four edges, and every valid
       register of the header path leaves reset on the same edge.
     - ``+test=core_reset``
   * - DR5
     - medium
     - Only headers during reset were said to be refused, but the
       synchronizer also drops the first edges after the reset input rises,
       so a header sent in the first cycle after reset was lost.
     - The specification states the release edge of each port in edges after
       the reset input rises. The neighbours hold off until then.
     - ``+test=core_reset``, ``+test=ring_reset``
   * - DR6
     - medium
     - With six slices, slice 0 could not tell a header of a missing slice
       from its own and rewrote the state of its context with the same low
       bits.
     - A pass bit per slice, decoded at T0, gates the state read, write and
       forwarding selects.
     - Six-slice bench ``tcpnorm_six_tb``
   * - DR7
     - medium
     - After a core reset the key was zero but headers created state at
       once, so early connections got predictable offsets, and between the
       two key writes offsets came from half a key.
     - The key is committed with its last word, and the enable bit, cleared
       by reset, must be set before any state is created.
     - ``+test=key_enable``
   * - DR8
     - medium
     - The kit's model of ``fakeregfile_128x64`` has one address and ORs a
       write into the old word, so rewriting TS.Recent from 0xFF to 0x100
       read back 0x1FF.
     - The project's own two-port model with the macro's pins and a plain
       write is used in every simulation.
     - Every bench run, on RTL and netlists
   * - DR9
     - medium
     - Channels of 12 um beside each SRAM pin edge had no room for the pins
       of two SRAMs and their hold buffers, rows under 14 um get no taps, and
       five channels did not fit the slice width.
     - Face-to-face pairs share one 15 um channel under a placement
       blockage. Hold buffers go in the rows below the macros.
     - Slice placement and global route, floorplan check, hold at FF after
       the clock tree
   * - DR10
     - medium
     - The top's share of the IR-drop limit did not close with the M9 straps
       fed at one point per bump, at 1.4 to 2.3 W/mm2.
     - Each rail is fed along the strap under every bump pad. The limit is
       split 0.8% to a slice and 2.2% to the top, and each slice's pipeline
       is clock gated on its own valid. At the measured 3.4 W/mm2 the top's
       M7, M8 and M9 straps were made denser (doc/plan.rst, Power).
     - The top's ``ir`` check with the slices at their measured power:
       1.73% and 1.85% (run ``top-signoff-4``)
   * - DR11
     - high
     - The slice's output register had no reset and was clock gated on
       valid. At power-up, slices that never receive a valid keep random bits
       in it, and the return OR adds them to every header. A short reset in
       back-to-back traffic leaves a header in it the same way.
     - The output register (s11) and R1 and R2 are clocked in every cycle
       and load zero whenever the incoming valid is 0 or reset is active.
     - Every run checks zero data and verdict without a valid, also from a
       random two-state start (``tests/bench/run.sh --four-state``). The
       four-state reset check of each level's netlist (``make xcheck``).
   * - DR12
     - high
     - A retransmitted SYN and a reused context could not be told apart. If
       a SYN always takes a new offset, the SYN-ACK to the first SYN is
       translated with the wrong offset. If it never does, a new connection
       on the same context keeps the old offset and state.
     - A SYN reinitializes the scale, TS.Recent and bounds, and keeps the
       stored offset while the handshake has not finished (EST clear). After
       the final ACK of the handshake a SYN takes a new offset.
     - ``+test=connections``
   * - DR13
     - high
     - The ring domain could miss a core reset of a few core cycles. With a
       request open and its acknowledge cleared by the reset, the core took
       the still-open request as a new one and wrote the configuration twice.
     - The core's reset flag is sticky. It is cleared only after the ring
       domain has answered it with its request low, and the core takes no
       request while it is set.
     - ``+test=ring_access``, with core resets of 0.4 core cycles and 5 ns
       inside a write
   * - DR14
     - medium
     - An own answer waited for the handshake while foreign frames passed at
       a shorter fixed latency, so an own frame and a foreign frame three
       cycles later needed the output in the same cycle. The ring has no
       backpressure.
     - Every frame leaves exactly 8 ring cycles after it entered, and an own
       frame is answered in its own slot. An own frame that arrives while
       the previous access is open is answered BUSY.
     - ``+test=ring_frames``
   * - DR15
     - medium
     - The release edge was given as one count of edges, but an asynchronous
       reset rising near a clock edge is captured on that edge or the next,
       so silicon can release one edge later than simulation.
     - The specification gives the latest release edge as the first on
       which a neighbour may send, for both clocks, and the edge before it
       as taken in simulation only.
     - ``+test=core_reset`` and ``+test=ring_reset``, with the reset input
       rising at several offsets from the clock edge

Findings on the signed-off layouts
----------------------------------

The first signed-off runs of both levels were read for what they left
thin. Each finding names the run or check that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Finding
     - Fix, or reason for none
     - Covered by
   * - H1
     - medium
     - About 51,000 hold buffers in the block, 5,481 in each slice. Every
       slice input was budgeted to change with the slice's mean clock.
     - A census by path class found three more causes (clock estimates at
       global route, padding of ends that met the margin, scan hops). The
       slice's inputs now change at the earliest 10 ps after its mean clock
       (section Boundary budgets of the specification). 23,747 remain.
     - ``make hold-census``, flat timing at FF (``flat-timing-4``)
   * - H2
     - medium
     - The clock spread across the levels met 60 ps with 1.4 ps to spare,
       with each slice pin delayed by whole buffers of about 30 ps.
     - Each slice pin gets the buffer size that puts its registers nearest
       the middle of the top's, chosen at the tree stage and again on the
       extracted wires. The spread is 42.3 ps, the width of the top's own
       registers.
     - Flat timing at SS (``flat-timing-4``)
   * - H3
     - low
     - A clock gate's latched enable stuck at 1 survives every test. It
       changes power only.
     - The bench checks every clock gate's output against its enables. The
       sign-off's mutant runs read a flattened RTL without the bench's
       checkers, so the figure there stays at 96.7%.
     - ``make clock-gate-check-bad``
   * - H4
     - low
     - The SRAM power was stated as 2 mW each, while the sign-off adds 2 mW
       to each SRAM view's own power.
     - The README and the integration notes state how the power is counted.
     - Power check of ``slice-signoff-4``
   * - H5
     - low
     - The drops of the two levels add, but only each level's share was
       reported.
     - The README gives the sum per rail against 3%.
     - IR check of ``slice-signoff-4`` and ``top-signoff-5``
   * - H6
     - low
     - The slice's flow notes cited documents outside the repository.
     - They cite the specification and plan and this review by title.
     - Reading

Findings on release 1.0
-----------------------

Release 1.0 was read again before the base layers were laid out for
release 1.1. Each finding names the run or check that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Finding
     - Fix, or reason for none
     - Covered by
   * - R1
     - medium
     - The slice's hold at FF was +0.6 ps at sign-off and in flat timing, on
       an SRAM write data input whose view is typical only.
     - The slice's hold repair on the extracted wires now keeps a margin of
       5 ps. The slice's sign-off gives +3.5 ps at FF.
     - Slack check of ``slice-signoff-5``, flat timing at FF
       (``flat-timing-5``)
   * - R2
     - medium
     - Flat timing judged register-to-register paths only, and the README
       gave its hold figure without saying so.
     - Flat timing sets the top's port budgets again from the mean clock of
       the top's own registers, the set that the top's sign-off uses, and
       judges input and output paths as classes of their own.
     - ``make flat-timing``, ``make flat-timing-bad`` (port case)
   * - R3
     - low
     - The figures of release 1.0 would be lost when the README moved to
       release 1.1.
     - Each figure of the README's table names its run, and release 1.0's
       figures stand in a history table with their commit.
     - Reading
   * - R4
     - medium
     - Every slice input was budgeted at 10 ps for hold, while the top
       delivers no input earlier than 20.7 ps, and most buses 37 ps or more,
       after the slice's mean clock. The slice repaired hold for the
       difference with 1,131 buffers on its inputs.
     - Each bus is budgeted at its earliest measured arrival less a 7 ps
       margin derived from two builds (specification, Boundary budgets).
       The slice input hold buffers fell from 1,131 to 491 a slice.
     - ``make hold-census``, flat timing at FF (``flat-timing-5``),
       run record ``2026-12-23-release-1.1``

Findings on release 1.1
-----------------------

Release 1.1 was read again for cells, area and clock power that repair
nothing before the base layers were laid out for release 1.2. The figures
before and after are in run record ``2026-12-23-release-1.2``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Finding
     - Fix, or reason for none
     - Covered by
   * - R5
     - medium
     - The chains were stitched by location before the clock tree existed.
       A hop between two leaves whose clocks differ by more than its delay
       took hold buffers: 1,332 a slice and 923 at the top, while hops
       within one leaf needed none.
     - A flow stage orders each chain after the tree is built, leaf by leaf
       and from later to earlier leaves, with its flops and both ends kept
       (specification, Clock tree and scan).
     - ``make check-scan-order``, scan shift on the final netlists, the
       shift mode's sign-off (``make-signoff-5``), ``make hold-census``
       (``release-figures-2``: 69 scan-hop buffers a slice, 96 at the top)
   * - R6
     - medium
     - Each SRAM's clock buffer stood below the macro row and drove 34 um
       of wire to the clock pins at the far end of the pin edge. That
       wire's delay does not scale with the corner, so the SRAMs led by 24
       to 33 ps at SS (one by 90 ps from the root net) and trailed the
       registers by up to 8 ps at FF, and 478 SRAM inputs a slice took hold
       buffers.
     - The SRAMs are mirrored about x so their clock pins face the logic,
       each has a leaf buffer below its clock pins, one trunk buffer sets
       all eight about 50 ps ahead of the registers' mean at SS, and each
       leaf buffer is sized to bring its own SRAM nearest that aim.
     - Clock census at SS and FF (``make clock-census``), ``make
       sram-clock-slew``, ``make hold-census`` (``release-figures-2``: leads
       47.4 to 57.9 ps at SS, no SRAM input hold buffer)
   * - R7
     - medium
     - The slice's tree builder kept 45 to 48 ps back for skew on purpose
       within a 30 ps target and built trees of up to 8 levels. At the top
       the slice clock pins were sinks of the core tree, and the builder
       delayed every register behind the branch to them.
     - The slice's target is 60 ps. The top's tree is built for its
       registers alone and each slice pin is fed through a spine of its
       own, whose cells are as weak as its pin's timing allows
       (specification, Clock tree and scan).
     - Clock census, the sign-off's clock power (``top-signoff-12``: 2.754
       mW against 2.796 mW), flat timing skew (``flat-timing-9``)
   * - R8
     - medium
     - The budgets kept a 7 ps margin, while the arrivals moved by up to
       14.8 ps between releases 1.0 and 1.1, and on the first build of
       release 1.2 four buses arrived earlier than their budgets.
     - The margin is the largest move over the three builds, 24 ps, and
       the budgets come from release 1.2's arrivals (specification,
       Boundary budgets). The slice's input hold buffers rise from 491 to
       1,101. Later builds of the top moved ``hdr_in_offset`` by 24.9 ps,
       0.2 ps past its budget; this stays open.
     - Flat hold at FF across both levels (``make flat-timing``,
       ``flat-timing-9``: +4.5 ps)

Release 1.3 review
------------------

The 950 MHz grade was planned on release 1.2's layouts timed at 1.052 ns
(run record ``2026-12-23-speed-grade``). R9 to R11 are findings of that
reading and of the boundary's rebuild, and G1 to G3 are cases of the grade
that need a test of their own.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Finding
     - Fix, or reason for none
     - Covered by
   * - R9
     - high
     - The top's worst input path fell from +159.2 ps in release 1.1 to
       +49.4 ps in release 1.2 at 1.176 ns, and misses 1.052 ns by 74.6 ps.
       It is not a header input to T0 but ``hdr_in_valid`` into a copy of
       the header counter's clock gate, which the tree clocks 93.4 ps ahead
       of the top's mean. 65.1 ps of the loss is that clock and 40.3 ps a
       longer repaired enable path.
     - CNT_IN is clocked in every cycle and loads through a multiplexer,
       as the offset generator's header count does, so no clock gate's
       enable comes from a header input (specification, Configuration and
       counters, and Speed grade).
     - ``make grade-paths`` (``grade-paths-1`` to ``grade-paths-4``), the
       grade's slack check (``top-950-signoff-1``), flat timing at both
       periods (``make flat-timing``)
   * - R10
     - medium
     - On release 1.2's layouts ``hdr_in_offset`` arrived 20.8 ps after the
       slices' mean clock against its 21 ps budget, because each rebuild of
       the top reshapes its tree and nothing in the top bounded the
       arrivals.
     - In the layout flow the top's constraints give every slice input pin
       a min delay of its Liberty hold check's shortfall against the
       budget, which the top's hold repair meets like any hold check
       (specification, Boundary budgets). With the bound, the margin only
       covers the gap between that check and flat timing (8 ps), and the
       budgets rise to the release 1.2 arrivals less 8 ps. The slice's hold
       buffers on its inputs fall from 1,109 to 503 a copy, and the top's
       rise from 0 to 1,922.
     - ``make slice-input-budgets`` on the final top and its bad case
       (``slice-input-budgets-14``), flat hold at FF across both levels
   * - R11
     - medium
     - At 1.052 ns the top's paths took 476.2 ps after the slices' mean
       clock at their inputs and needed 489.4 ps from their outputs,
       against the top's share of 40% (420.8 ps). A rebuild of both levels
       moved the output paths to 566.1 ps, because the top times a slice
       pin by its Liberty arcs and nothing held its paths to the share.
     - The shares are set from the top's paths to half the period on each
       side, and in the layout flow the top's constraints give every slice
       pin a max delay of the period less the excess of the slice's arcs
       over its share, which the top's setup repair meets (specification,
       Boundary budgets).
     - ``make boundary-paths`` on the final top (``boundary-paths-3``: 426.1
       and 449.8 ps against 526 ps) and its bad case at the former 40%,
       the ``sdc`` check of both slice configurations
   * - G1
     - medium
     - A slice hold budget given as a share of the period moves with the
       period, and the share that gives 21 ps at 1.176 ns gives 18.8 ps at
       1.052 ns, below the constraints' minimum input delay.
     - Each grade's configuration gives every bus its hold budget in ns,
       the same at both, and only the setup share of that grade's period.
     - The ``sdc`` check of both slice configurations (``sdc-grade-1``,
       ``sdc-mission-1``, and every whole run of both)
   * - G2
     - medium
     - The header input path at 1.052 ns keeps its absolute 470 ps budget,
       so pin to T0 loses the whole 124 ps of the period, and skew cannot
       pay it back without hold delay on the same path.
     - The path was split into port buffer, wire over the bottom row,
       ownership decode, hold delay cells and T0's setup, and keeps
       +105.7 ps at 1.052 ns on release 1.2, with T0 in the band above
       the pins.
     - The split in the speed grade record (``grade-paths-1``), the
       grade's slack check
   * - G3
     - medium
     - The grade's top must read the grade slice's run, whose power at
       2.24 mW an SRAM the top's drop analysis takes, and not the 850 MHz
       run.
     - ``signoff/tcpnorm_950.toml`` names
       ``build/signoff/tcpnorm_slice_950.full/report.json`` as the slice's
       report, and ``make signoff`` runs the grade slice before the grade
       top.
     - The ``levels`` item and the slice power in the ``ir`` check of
       ``top-950-signoff-1``

Release 1.4 review
------------------

The six-slice part was read against the requirements, the plan with its
section Six-slice part, the locked limits of both six-slice levels and the
released project's files. S1 to S5 are the faults found, each fixed in the
plan before the part was built.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - S1
     - high
     - The sign-off's bench may not override a parameter, so a bench of
       ``tcpnorm #(.NUM_SLICES(6))`` could not sign off the six-slice top,
       the eight-slice design already named twelve runs, and a wrapper's
       extra level would make the crossings and path classes match nothing.
     - The six-slice bench top ``tb/tcpnorm6_tb.sv`` instantiates
       ``tcpnorm6`` and includes the locked bench body and tests with
       ``SLICES = 6``. Its twelve runs include ``six_pass`` and leave out
       ``checksum``, which ``tests/bench/run.sh`` runs on the six-slice
       build. The six-slice configurations, constraints and scripts take
       the ``u_top.`` and ``u_slice.`` prefixes.
     - ``signoff run --only lock,design,bench`` on both six-slice
       configurations at the first synthesis (``design6-1``), the
       crossings and exceptions items of the whole runs, ``make
       grade-paths GRADE_PART=6``
   * - S2
     - high
     - The top's constraints held the eight-slice slice's mean register
       clock and span and found the slice by its cell and library names,
       so the six-slice top would have taken another layout's figures, or
       given no slice pin a budget without a word.
     - The flow hands the constraints the slice's cell name and register
       clock, measured on each part's routed slice, and the constraints
       stop when a clocked slice pin gets no hold budget or no setup share.
       Both boundary checks run on both parts, after the clock tree and on
       the final layouts.
     - The constraints' log in each top's clock tree stage, ``make
       boundary-checks-cts``, ``make slice-input-budgets6`` and ``make
       boundary-paths6`` with their bad cases, flat timing of the six-slice
       part
   * - S3
     - medium
     - With the SRAM row centred in a 152.4 um core, the rows below it
       would have been filled to 65.5% at the start, above the slice's
       placement density, and two 12.5 um side strips get no taps.
     - The SRAM row stands against the west edge (1.468 um from it), and
       row utilization is reported beside the 54%.
     - ``make check-floorplan6`` (west edge and east strip) with its bad
       cases, the slice's placement density and global route in the run
       record 2026-12-24-six-slice
   * - S4
     - medium
     - With the RTL unchanged, the six-slice slice would have been LEF
       macro, Liberty cell and GDS structure ``tcpnorm_slice`` beside the
       released one of another size, and both tops ``tcpnorm``, so a merge
       of both parts keeps one of each without warning.
     - ``tcpnorm6_slice`` and ``tcpnorm6`` are modules of their own, and
       ``tcpnorm`` takes ``tcpnorm6_slice`` in a generate branch taken only
       at six slices.
     - The eight-slice GDS byte-equal to release 1.3's after the change
       (``e8-verify-1``), the hand-off's cell names
   * - S5
     - medium
     - CI checked only the six-slice configurations' lock, design and
       bench, so a constraint that matches nothing or an unconstrained
       endpoint of the new top would show only in a whole run.
     - CI runs the static and early sign-off of both six-slice levels and
       the floorplan checks of their settings beside the eight-slice ones.
     - ``make ci`` (``ci-dry-run-11``)

Release 1.5 review
------------------

Six defects of release 1.4 were found against the RFCs and the interface
description. R1 to R6 are mended at their cause in both parts, each with a
test that fails on release 1.4 (run record 2026-12-25-repairs).

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A retransmission of acknowledged data after a lost ACK was dropped
       with WINDOW below ``LOd' = ACK - 1``, so the receiver never
       acknowledged again (RFC 9293, section 3.10.7.4).
     - ``LOd' = ACK - 1 - (65535 << s)``.
     - ``recovery`` and the window edges of ``paws_window``, the slice
       bench's directed cases, ``make repair-tests-bad``
   * - R2
     - high
     - A zero-window probe of one octet was dropped with WINDOW (RFC 9293,
       section 3.8.6.1).
     - ``HId' = ACK + 1`` when WIN is 0.
     - as R1
   * - R3
     - high
     - PAWS never invalidated TS.Recent, so a context idle for more than
       24 days was dropped for good (RFC 7323, section 5.5).
     - Idle epochs of 2^42 ``clk_core`` cycles, a STAMP in the row, and a
       context 400 epochs past its stamp skips PAWS.
     - the slice bench's idle run, ``make repair-tests-bad``
   * - R4
     - medium
     - An own frame refused by a core reset was answered TIMEOUT when the
       next own frame entered 5 ring cycles after it.
     - No launch while a launched frame is in the first five delay stages.
     - the top smoke bench, ``make repair-tests-bad``
   * - R5
     - high
     - After a ring reset with ``clk_core`` slow, the next own frame was
       answered DONE with the dropped access's data, and a write answered
       DONE could be lost.
     - A ring reset leaves an open request up; a core reset, synchronized
       in the ring domain, drops it.
     - the top smoke bench, ``make repair-tests-bad``, the four-state reset
       check of both tops
   * - R6
     - medium
     - A ring reset could cut a frame in half at ``ring_out``.
     - The data beat of a frame whose command beat has left still leaves on
       the first reset edge.
     - the top smoke bench, ``make repair-tests-bad``
