TCP option normalizer: specification and plan
=============================================

The TCP option normalizer sits in one 400G pipe between the header pipeline
and the payload rejoin. In every core cycle it takes one TCP header with its
metadata, finds the timestamp (TS) and window-scale (WS) options, checks the
segment against the stored state of its connection, adds the connection's
timestamp offset, patches the TCP checksum and returns the header with an
8-bit verdict. Every header takes the same path, so the latency is fixed at
16 core cycles.

The block has two levels. The dispatch top ``tcpnorm`` registers each header,
broadcasts it to the slices and returns the owning slice's result. Each slice
``tcpnorm_slice`` owns 256 contexts, is hardened once and is placed
``NUM_SLICES`` times.

========  =================  ==============================================================
Level     Module             Contents
========  =================  ==============================================================
top       ``tcpnorm``        input and broadcast registers, ownership decode, return OR and
                             output register, offset generator, ring node, configuration and
                             counters, reset synchronizers
slice     ``tcpnorm_slice``  option parser, state table, PAWS and window checks, rewrite and
                             checksum patch
========  =================  ==============================================================

The ports and registers are specified in the interface description
(doc/interface.rst). This document gives the function, the pipeline, the
clocks and resets, and the floorplan.

Header fields
-------------

Byte k of the header word (byte 0 is the first on the wire) is
``hdr_in_data[8k+7:8k]``. Multi-byte fields are big-endian, as on the wire.
The normalizer reads these fields:

==============  =========  =====================================================
Field           Bytes      Use
==============  =========  =====================================================
SEQ             4 to 7     window check
ACK             8 to 11    window bounds of the other direction
data offset     12 [7:4]   end of the option list, segment length
flags           13         SYN (bit 1), ACK (bit 4), FIN (bit 0)
WIN             14 to 15   window bounds of the other direction
checksum        16 to 17   patched when a timestamp is rewritten
options         20 to 59   parsed up to 4 x data offset
==============  =========  =====================================================

The metadata gives the context index ``meta[10:0]`` (slice number in bits
10 to 8, context in the slice in bits 7 to 0), the direction ``meta[11]``,
the TCP header's byte offset in the packet ``meta[23:16]`` and the offset of
the end of the segment ``meta[39:24]``. All other metadata bits are ignored
and returned nowhere.

The segment length is ``LEN = (meta[39:24] - meta[23:16] - 4 x DOFF) mod 2^16``,
zero-extended to 32 bits, where DOFF is the data offset. The segment end is
``SEQ_END = SEQ + LEN + FIN`` modulo 2^32.

Option parser
-------------

The walk starts at byte 20 and ends at byte ``4 x DOFF``. At each position p
the kind byte decides:

* EOL (kind 0) ends the walk. The option list is well formed.
* NOP (kind 1) moves the walk to p + 1.
* Any other kind reads a length byte at p + 1 and moves the walk to p + length.
* The walk reaching ``4 x DOFF`` exactly ends it, well formed.

The list is malformed when DOFF is below 5, when a kind other than EOL or NOP
sits on the last byte of the list (no room for its length), when a length is
below 2, when an option runs past ``4 x DOFF``, when a TS option (kind 8) has
a length other than 10 or when a WS option (kind 3) has a length other than 3.
Only the first TS option and the first WS option are used. A TS or WS option
of the wrong length makes the list malformed wherever it stands. Later TS and
WS options are otherwise ignored.

A TS option at p carries TSval in bytes p+2 to p+5 and TSecr in bytes p+6 to
p+9. A WS option at p carries the shift count in byte p+2. A shift count above
14 is taken as 14.

Bytes 20 to 59 give at most 40 positions. A list of 40 NOPs is the longest
walk, and the four walk stages resolve ten positions each.

Context state
-------------

Each context has a valid bit, held in a flop and cleared by the core reset,
and a 256-bit state row in the slice's SRAMs. Direction d is the sender of the
segment (``meta[11]``), and the other direction is written d'.

============  =======  ===========================================================
Bits          Name     Meaning
============  =======  ===========================================================
31:0          OFFSET   timestamp offset of the connection
35:32         SCALE0   shift count announced by direction 0
39:36         SCALE1   shift count announced by direction 1
71:40         TSR0     TS.Recent of direction 0, the last TSval accepted from it
103:72        TSR1     TS.Recent of direction 1
135:104       LO0      lower bound of SEQ_END for segments from direction 0
167:136       HI0      upper bound of SEQ_END for segments from direction 0
199:168       LO1      lower bound of SEQ_END for segments from direction 1
231:200       HI1      upper bound of SEQ_END for segments from direction 1
232           WSS0     direction 0 sent a WS option in its SYN
233           WSS1     direction 1 sent a WS option in its SYN
234           TSV0     TSR0 holds a value
235           TSV1     TSR1 holds a value
236           BV0      LO0 and HI0 hold values
237           BV1      LO1 and HI1 hold values
238           SYNACK   a SYN-ACK has been accepted on the context
239           EST      the final ACK of the handshake has been accepted
254:240       STAMP    idle epoch of the last write
255           spare    written as 0
============  =======  ===========================================================

The effective scale of direction d is SCALEd when WSS0 and WSS1 are both set,
and 0 otherwise.

Each slice counts ``clk_core`` cycles from the end of the core reset. The
idle epoch is that count divided by 2^42, modulo 2^15, and every write of a
row stores it in STAMP. A context is idle when the current epoch is at least
400 past its STAMP, modulo 2^15. At 850 MHz an epoch lasts 86.2 minutes, so a
context becomes idle after 23.9 to 24.0 days without an accepted segment
(21.4 days at 950 MHz), before a timestamp clock of 1 ms has moved by 2^31
(RFC 7323, section 5.5). The epoch wraps after 5.4 years (4.8 years at
950 MHz), and a context left alone for longer can be taken for recent again.

Sequence numbers are compared as serial numbers: ``a <= b`` means that
``(b - a) mod 2^32`` is below 2^31.

Segment rules
-------------

The rules apply in this order of precedence. Only the first that matches
decides the verdict.

1. **Pass.** A header with ``hdr_in_pass`` set reads and writes no state and
   is returned unchanged with verdict NO_STATE.
2. **Malformed.** A malformed option list gives MALFORMED. The header is
   returned unchanged and no state is written.
3. **SYN** (SYN set, ACK clear). The context becomes valid and its state is
   initialized: STAMP from the current epoch, SCALEd from the WS option, WSSd set if a WS option is present,
   TSRd from TSval and TSVd set if a TS option is present, all fields of d'
   cleared, BV0, BV1, SYNACK and EST cleared. The offset is taken from the
   offset generator when the context was invalid or EST was set. A SYN on a
   valid context whose handshake has not finished (EST clear) is a
   retransmission and keeps the stored offset, so that the SYN-ACK to the
   first SYN is still translated correctly. No PAWS or window check is made.
   Verdict NEW.
4. **No context.** Any other segment on an invalid context gives NO_CONTEXT.
   The header is returned unchanged and no state is written.
5. **PAWS.** When the segment carries a TS option, TSVd is set and the
   context is not idle, a TSval below TSRd (serial comparison, strictly below)
   gives PAWS.
6. **Window.** When the segment has SYN clear and BVd is set, SEQ_END must
   satisfy ``LOd <= SEQ_END <= HId``. Otherwise WINDOW.
7. **Accept.** The segment is accepted with verdict ACCEPT.

PAWS and WINDOW return the header unchanged and write no state.

An accepted segment (verdict ACCEPT, on a valid context) updates the state:

* STAMP takes the current epoch. On an idle context, TSV0 and TSV1 are
  cleared first.
* With SYN set (a SYN-ACK), SCALEd, WSSd, TSRd and TSVd are written as for a
  SYN, so an option that is missing clears its flag, and SYNACK is set.
* Otherwise, with a TS option present, TSRd takes TSval and TSVd is set.
* With ACK set, the bounds of d' are set and BVd' is set. With s the
  effective scale of d for a segment without SYN and 0 for a SYN-ACK,
  ``LOd' = ACK - 1 - (65535 << s)`` and ``HId' = ACK + (WIN << s)``, or
  ``ACK + 1`` when WIN is 0. The lower bound lies one maximum window below
  the acknowledged edge, so a keep-alive probe and a retransmission of
  acknowledged data pass and the receiver can acknowledge them again
  (RFC 9293, section 3.10.7.4). A zero window leaves room for a probe of one
  octet (RFC 9293, section 3.8.6.1).
* With SYN clear, ACK set, d equal to 0 and SYNACK set, EST is set.

A header's state is the state that all earlier headers left, in the order
they entered, whatever the gap between them. The pipeline forwards results to
headers 1, 2 and 3 cycles behind, and the SRAM holds them from 4 cycles on.

Rewrite and checksum
--------------------

A header with verdict NEW or ACCEPT and a TS option is rewritten with the
context's offset (the new offset for a SYN that takes one):

* direction 0: TSval becomes ``TSval + OFFSET`` (mod 2^32);
* direction 1: TSecr becomes ``TSecr - OFFSET`` (mod 2^32).

No other byte changes except the checksum. A header without a TS option, or
with any other verdict, is returned exactly as it came in.

The checksum (bytes 16 and 17) is patched incrementally, as RFC 1624
("Computation of the Internet Checksum via Incremental Update", section 3)
gives it. Let F be the 4-byte field that changes, at header byte q. The
words touched are the 16-bit words at even header offsets that hold a byte of
F: two words when q is even, three words when q is odd. Then::

    C' = ~( ~C (+) ~w1 (+) w1' (+) ~w2 (+) w2' [ (+) ~w3 (+) w3' ] )

where (+) is 16-bit one's complement addition with end-around carry, wi are
the touched words before the rewrite and wi' after it. The result is exactly
this, including the choice between 0x0000 and 0xFFFF, because end-around
carry addition of a fixed set of operands does not depend on their order. At
an odd q the field straddles the words, so its delta enters the sum byte
swapped.

Verdict codes
-------------

=====  ===========  =========================================================
Code   Name         Meaning
=====  ===========  =========================================================
0x01   ACCEPT       checked and accepted, timestamp rewritten if present
0x02   NEW          SYN accepted, context initialized
0x03   NO_STATE     carried without state access (pass)
0x04   NO_CONTEXT   segment other than SYN on an invalid context
0x81   PAWS         TSval older than TS.Recent
0x82   WINDOW       SEQ_END outside the window bounds
0x83   MALFORMED    option list malformed
=====  ===========  =========================================================

Bit 7 of the verdict marks a segment that should be dropped. With
``hdr_out_valid`` low, ``hdr_out_data`` and ``hdr_out_verdict`` are 0.

Ownership and pass
------------------

The top decodes each header at T0. With the enable bit set, the header goes
to the slice whose number is in ``meta[10:8]``. With the enable bit clear, or
when that slice does not exist (slice numbers 6 and 7 in a six-slice build),
the header goes to slice 0 with ``hdr_in_pass`` set. Slice 0 returns it
unchanged with verdict NO_STATE, and the pass bit gates its state read, its
state write and its forwarding selects, so a live context of slice 0 with the
same low bits is not touched.

Offset generator
----------------

The generator holds a 32-bit header count N, cleared by the core reset and
incremented by every header that the input port accepts. The header that
enters as the N-th since reset (counting from 0) carries the offset
``F(K, N)``, where K is the committed 64-bit key as it stood two cycles
before the edge that samples the header. F is four add-rotate-xor rounds::

    a = N ^ K[31:0]
    b = K[63:32]
    for r in (7, 9, 13, 18):
        a = a + b            (mod 2^32)
        b = rotl(b, r) ^ a
    F = a ^ b

Only a SYN that creates a new connection stores the offset. Other headers
carry it and drop it.

The first two rounds run a cycle ahead, for N and for N + 1, from the count
and key of that cycle. The registered accept of the header before picks the
one that is the count of the next header, and only the last two rounds stand
in front of the offset register. This is why the key reaches the offset two
cycles before the sampling edge. The count is clocked in every cycle and
loads through a multiplexer, because ``hdr_in_valid`` would reach a clock
gate's enable too late for the gate's early clock.

Pipeline and latency
--------------------

The latency is 16 cycles from the edge that samples ``hdr_in_*`` to the edge
at which the neighbour samples ``hdr_out_*``, for every header. The limit is
18, and the two spare cycles are kept in reserve for timing.

=========  ==================================  ========================================================
Stage      Place                               Work
=========  ==================================  ========================================================
T0         band, above the pins                input register, ownership decode
T1         band, one copy per slice column     broadcast register: header, metadata, offset, valid and
                                               pass of each slice of the column
s0         slice                               input register
s1 to s4   slice                               option walk, TS and WS located and checked, segment
                                               end computed; state read issued at the end of s4
s5         slice                               SRAM data registered, forwarding selects computed
s6         slice                               PAWS and window checks, new state, verdict
s7         slice                               state written to the SRAMs, offset applied
s8 to s10  slice                               option bytes placed, checksum patched, verdict finished
s11        slice                               output register, all zero unless the slice owns a valid
                                               header
R1         band, one per column                OR of the column's two slices
R2         band, above the pins                OR of the columns, output register
=========  ==================================  ========================================================

The s11 register is clocked in every cycle and loads zero whenever its
incoming valid is 0, so the OR at R1 and R2 never sees old data. The stages s0
to s10 are clock gated on their own valid. R1 and R2 are also clocked in
every cycle and load zero without a valid. T0 is clocked in every cycle,
because a clock gate enabled from ``hdr_in_valid`` would be clocked ahead of
the register by its own branch of the tree, which the input budget has no
room for. Each T1 copy is gated on the valids of its column.

Clocks, resets and modes
------------------------

=============  ===================  =========  ==========================================
Clock          func                 shift      Domain
=============  ===================  =========  ==========================================
``clk_core``   1.176 ns (850 MHz)   10 ns      header path, slices, configuration, counters
``clk_ring``   8.0 ns (125 MHz)     10 ns      ring node, asynchronous to ``clk_core``
=============  ===================  =========  ==========================================

The 950 MHz grade runs ``clk_core`` at 1.052 ns in ``func`` (section Speed
grade).

In the mode ``func`` both ``scan_en`` and ``test_mode`` are 0. In the mode
``shift`` both are 1 and each scan chain shifts on the clock of its own
domain.

``rst_core_n`` and ``rst_ring_n`` are active low and asynchronous to both
clocks. Each is synchronized in its own domain by a chain of flops with an
asynchronous clear: the synchronized reset is asserted at once and released
after the chain has seen the given number of edges of its clock. Every other
register takes a synchronous reset from that chain through registered copies.
Datapath registers have no reset.

**Core reset.** The chain has four stages, so the synchronized core reset
lasts at least four edges, however short the input pulse. Its output goes
through one register stage per slice column and one inside each slice (and
two stages of the same depth for the top's own registers), so every valid
register of the header path leaves reset on the same edge. A core reset
clears the pipeline valids, the context valid bits, the counters, the header
count and the configuration, including the enable bit and the key. The
headers that the neighbour samples on the first three ``clk_core`` edges
after ``rst_core_n`` falls still leave, complete. The others in flight are
lost, and none leaves after them.

**Core release edge.** Count the rising edges of ``clk_core`` from the first
one after ``rst_core_n`` rises, which is edge 1. The input port takes every
header sampled on edge 8 and later. A header on edge 6 or earlier is never
taken. Edge 7 is taken only when the first synchronizer stage captured the
rise on edge 1, which simulation always shows, and silicon may not, so the
header pipeline must not send before edge 8.

**Ring reset.** A ring reset alone clears the frames in flight in the ring
node. The header path keeps running. The configuration and the counters keep
their values. The ring chain has two stages, and the node's registers take
one more register stage, so they take the reset from the second ``clk_ring``
edge after ``rst_ring_n`` falls. The beat that the output register takes on
the first edge still leaves. When it is a command beat, its data beat leaves
on the second edge, so a frame leaves whole or not at all. No other beat
leaves until the reset ends. An access that the node has already requested
stays open until the core answers it (section Ring node). No access is
launched from the moment ``rst_ring_n`` falls until the second edge after it
rises, while the ring reset synchronizer's output is low, so an own frame
with either beat sampled in that time is lost and nothing is done. Count the
edges of ``clk_ring`` from the first after ``rst_ring_n`` rises. The node takes every beat sampled on
edge 5 and later and never one on edge 3 or earlier. Edge 4 is taken in
simulation, and the ring master must not send before edge 5.

**Core reset seen by the ring.** A core reset sets a core-side flag that
the ring node sees through a synchronizer. The flag stays set after the core
reset ends until the ring domain has answered it and the core sees no open
request. While the node sees the flag, it raises no request, drops an open
one, and answers its own frames with status REFUSED at the normal latency.
The core takes no request while the flag is set. So an access is done at most
once, and a frame that reports DONE was done after every core reset that
began before the node took the answer, about three ring cycles before the
frame leaves, while ``clk_core`` runs. A core reset acts on ``clk_core``
edges, so with the clock stopped it takes effect when the clock restarts and
clears what was done until then.

Ring node
---------

The ring is a chain of nodes with 33-bit beats (``ring_*_valid`` and 32 bits
of data) on ``clk_ring``. A frame is two beats on consecutive cycles: a
command beat and a data beat. After a ring reset the first valid beat is a
command beat.

===========  ======  =================================================
Bits         Name    Command beat
===========  ======  =================================================
31:28        HOPS    nodes still to pass before the target
27           WRITE   1 for a write, 0 for a read
26:24        STATUS  0 on the way out, set by the node that answers
23:16        TAG     returned unchanged
15:0         ADDR    register address
===========  ======  =================================================

A node takes a frame as its own when STATUS is 0 and HOPS is 0. It passes a
frame with STATUS 0 and HOPS above 0 with HOPS decreased by one, and passes
every answered frame unchanged. The data beat of a write and of every passed
frame is returned unchanged. The data beat of an answered read carries the
register's value (0 unless STATUS is DONE).

======  ========  ================================================================
Status  Name      Meaning
======  ========  ================================================================
1       DONE      the access was done
2       REFUSED   the core is in reset or has not yet seen the end of its reset
3       BUSY      the previous access to this node is still open, nothing done
4       BADADDR   no register at ADDR, nothing done. The core decodes the
                  address, so with ``clk_core`` stopped an unmapped address is
                  answered TIMEOUT or BUSY.
5       TIMEOUT   the core did not answer within the frame latency
======  ========  ================================================================

Every frame, own or passed, leaves the node exactly 8 cycles of ``clk_ring``
after it entered, in the same order and with the same spacing. A beat that
the node samples on edge m is sampled by the next node on edge m + 8. The
node answers an own frame in its own slot, from the outcome of the frame's
own access. The core answers a request within 6 ring cycles while
``clk_core`` runs at its specified frequency, so TIMEOUT appears only when
``clk_core`` is stopped or slow. After a TIMEOUT the outcome of the access is
unknown, and the node answers BUSY until the core has answered and the
handshake is back to idle.

An access is open from the edge that samples its command beat until its
handshake is back to idle, and for at least the 5 cycles after that edge, so
that its frame has taken its answer before the next access starts. With
``clk_core`` at its specified frequency that takes 7 ring cycles, so own
frames whose command beats are 7 or more cycles apart are never answered
BUSY. With ``clk_core`` stopped the access stays open, so a frame behind a
DONE access is answered BUSY.

The core side is reached through a request and acknowledge handshake with
four phases, each side behind a two-flop synchronizer, and the address, write
flag and data held stable while the request is open. A ring reset leaves an
open request up, because the core may already have taken it. The core
answers it once, and the node answers its own frames BUSY until the
handshake is back to idle. Only a core reset drops an open request: a second
synchronizer of ``rst_core_n``, two stages in the ring domain, clears the
request at once, and at power-up.

Configuration and counters
--------------------------

The configuration and counters are in the core domain. Their map and access
rules are in the interface description. Each counter counts in two 16-bit
halves, and a register that is set exactly while the low half is all ones
carries into the high half, so that no carry runs through all 32 bits in
one cycle. CNT_IN is clocked in every cycle and counts on the edge that
samples the header, since its count comes from ``hdr_in_valid``. The verdict
counters count from R1 and are clock gated.

Floorplan
---------

Utilization at a partition's start is its standard cells and macros over its
core area. The figures below come from the first synthesis and placement
(runs ``synth-slice-1``, ``place-slice-2`` and ``place-top-2`` in the run
records) and are recomputed by the floorplan scripts on every run.

**Slice.** The slice is 3,696 um2 of cells after synthesis, 612 um2 more
once every flop is a scan flop, and 2,247 um2 of SRAM. At 54% that is a
core of 12,160 um2. The eight SRAMs stand along the north edge as four
face-to-face pairs (R180 then MX), so the two pin edges of a pair meet across
one 15 um channel and the backs of neighbouring pairs abut. Both
orientations are mirrored about the x axis, which puts the clock, enable and
mask pins at the south end of each pin edge and the read data at the north
end. The row is
4 x (2 x 8.36 + 15) = 126.9 um wide. The channels carry wires only, under a
placement blockage, because rows under 14 um get no taps. Each SRAM's clock
buffer stands in the row just below its clock pins (Clock tree and scan). The header delay
line and the parser lie near the pin edge. The pins are on the south edge.

The slice's width is set by the top's outline rather than by the SRAM row.
A 132 um die (129.8 um core) gives a core height of 93.7 um at 53.9% and a
slice of 132.0 x 95.9 um.

**Top.** The die holds two rows of four slices with the band between them.
The top row is placed R0 with its pins facing down onto the band, and the
bottom row MX with its pins facing up. Column c holds slices 2c (above) and
2c + 1 (below), and the columns are 10 um apart. The band carries 1,098
horizontal nets at any cut: 577 broadcast (512 data, 33 metadata bits that
the slice reads, 32 offset bits) and 521 returned. At 60% of the M4 and M6
tracks (20.8 and 15.6 tracks per um, 36.5 together) that needs
1,098 / (0.6 x 36.5) = 50.2 um, which also holds the top's 17,600 cells at
16% utilization. With top and bottom margins of 5 um:

=============  ===================================================  =============
Figure         Derivation                                           Value
=============  ===================================================  =============
die width      4 x 132.0 + 3 x 10.0 + 2 x 5.0                       568.0 um
die height     2 x 95.9 + 50.2 + 2 x 5.1                            252.2 um
outline        568.0 / 252.2                                        2.25 to 1
die area                                                            0.143 mm2
=============  ===================================================  =============

The header wires cross the bottom row on M7, about 110 um from the pins to
the band, with no repeaters. The slices route on M1 to M6 and the top on M1
to M7, and M8 and M9 carry power.

RTL freeze
----------

The RTL of both levels is frozen at the change that clocks T0 in every
cycle (pipeline section). The outline that 54% partition utilization gives
is fixed with it:

=================  ========================  ===================================
Level              Die (width x height)      Core at the start
=================  ========================  ===================================
``tcpnorm_slice``  131.976 x 95.850 um       129.816 x 93.690 um, 53.9% utilized
``tcpnorm``        568.026 x 252.180 um      2.252 to 1, band 50.22 um tall
=================  ========================  ===================================

A later RTL change needs a reason from a sign-off report, a review finding
or a failing test, and the commit that makes it names that reason.

Boundary budgets
----------------

Every slice input goes straight to a flop and every slice output comes
straight from one. In the slice's constraints the top's share is half the
period on inputs and on outputs (588 ps at 1.176 ns, 526 ps at 1.052 ns),
counted from the mean clock arrival at the slice's registers, and the slice
keeps the other half.

Setup shares
~~~~~~~~~~~~

Up to the first release 1.3 layouts the top's share was 40% of the period.
At 1.052 ns that is 420.8 ps, and the top's paths on those layouts took
476.2 ps after the slices' mean clock at the inputs (``hdr_in_offset``) and
needed 489.4 ps from the outputs to R1 (``make boundary-paths``, run
``boundary-paths-1``). The slice's own port paths used far less than their
60% (+277.1 ps and +289.5 ps of setup at 1.052 ns on release 1.2,
``grade-paths-1``). The shares were therefore set from the top's paths to
half the period on each side. The slice's port paths keep ample setup with
the smaller share of their own (+232.4 ps on its outputs at 1.052 ns,
``slice-950-signoff-2``).

The top's flow times a slice pin by the slice's Liberty arcs, which leave
the top far more than its share, so nothing held the top's paths to it. A
rebuild of both levels with the new shares and hold budgets showed it: the
top's output paths then needed 566.1 ps (``boundary-paths-2``), 77 ps more
than on the build before, through the return combine into
``u_return.gather_count``. The top's constraints therefore hold the shares
in the layout flow as they hold the hold budgets. A max delay replaces the
period in a requirement and keeps the clock latency, uncertainty and
library setup time, so each slice input pin gets the period less the amount
by which its Liberty check allows more than the share, and each slice
output pin a max delay through it of the period less the amount by which
the slice could launch later than its Liberty arc. The figures are taken at
the slow corner after the clock tree, and sign-off does not see them. On
the final layouts the top's paths fit the shares (``boundary-paths-3``):

==================  ===================  ===================  ===================
Class               First 1.3 layouts    Rebuilt, not held    Final, held
==================  ===================  ===================  ===================
Inputs (worst)      476.2 ps             442.5 ps             426.1 ps
Outputs (worst)     489.4 ps             566.1 ps             449.8 ps
Top's share         420.8 ps (40%)       526.0 ps (50%)       526.0 ps (50%)
==================  ===================  ===================  ===================

``make boundary-paths`` fails when a class exceeds its share, and fails on
the final layouts with the former 40% (``make boundary-paths-bad``). An
output share of 60% was tried first. That slice's detailed routing left 45
markers at the SRAM pin columns (build ``build-14-2``), and the held shares
made the larger share unnecessary.

Hold budgets
~~~~~~~~~~~~

For hold, each slice input bus changes at the earliest its own budget after
the mean clock arrival at the slice's registers. The top launches every
slice input from a band register, through its clock-to-output delay and the
band wire, so the input changes well after the slice's clock. The budgets
come from the earliest arrivals that flat timing across both levels
measures at the fast corner, less one margin:

=================  =========  ===========  ===========  ===========  ==========  ========
Bus                Pins       Release 1.0  Release 1.1  Release 1.2  Up to 1.2   Budget
=================  =========  ===========  ===========  ===========  ==========  ========
``hdr_in_data``    4,096      27.4 ps      34.5 ps      25.8 ps      1 ps        17 ps
``hdr_in_meta``    264        37.5 ps      41.5 ps      29.5 ps      5 ps        21 ps
``hdr_in_offset``  256        44.6 ps      55.2 ps      45.7 ps      21 ps       37 ps
``hdr_in_valid``   8          46.5 ps      39.1 ps      25.6 ps      1 ps        17 ps
``hdr_in_pass``    1          48.7 ps      48.3 ps      36.9 ps      12 ps       28 ps
``rst_core_n``     8          55.3 ps      70.1 ps      46.7 ps      22 ps       38 ps
``scan_in``        32         20.7 ps      34.8 ps      25.4 ps      1 ps        17 ps
=================  =========  ===========  ===========  ===========  ==========  ========

The arrivals are those of runs ``make-signoff-2``, ``flat-timing-5`` and
``flat-timing-6``. The slice is hardened once, while the top is laid out
again whenever its netlist, its tree or the slice's views change, and every
such build moves the band registers' clocks against the slice's. Up to
release 1.2 nothing in the top bounded that move, so the margin had to
cover it: 24 ps, the largest move of any bus between two of the three
builds (23.4 ps, ``rst_core_n``, release 1.1 to 1.2), and each budget was
the bus's release 1.2 arrival less 24 ps. The top was laid out three times
more after those budgets were set (runs ``flat-timing-7`` to
``flat-timing-9``), and the earliest arrivals moved by up to 24.9 ps
(``hdr_in_offset``, 20.8 ps after the slices' mean clock on the release 1.2
layouts, 0.2 ps before its budget). The test controls ``scan_en`` and
``test_mode`` are held by case analysis and keep 10 ps. The 8 ps hold
uncertainty of the slice's own constraints comes on top of each budget, as
it does at the top. The slice then repairs hold for its own skew beyond
each budget, and flat hold at the fast corner across both levels is the
proof that the budgets hold.

From release 1.3 the top's constraints hold every slice input pin at or
after its budget in the layout flow, so a rebuild of the top can no longer
move an arrival below it. Sign-off keeps timing each slice pin by its
Liberty hold check. The reference is the clock at the slice's ``clk_core`` pin,
midway between early and late, plus the slice's own mean register clock at
that corner, which its constraints measure with their driving cell (122.5 ps
at FF, 160.7 ps at TT and 228.8 ps at SS for the release 1.2 slice). In the
timer a min delay to a slice pin replaces the pin's Liberty hold check and
keeps the check's clock latency, uncertainty and library hold time in the
requirement. Each pin therefore gets the shortfall of its Liberty check
against the budget as its min delay, and a pin whose Liberty check asks
more keeps that check alone. The top's hold repair, with its margin of
15 ps, then treats a budget like any other hold check. ``make
slice-input-budgets`` measures the slice's mean again from its final
database and lists the earliest arrival of every bus of every slice at FF
on the final top against its budget.

With the bound in place, the margin no longer has to cover the moves of
the top. What it still has to cover is the difference between the check
and flat timing across both levels at sign-off. On the release 1.2 layouts
the check puts ``hdr_in_offset`` 27.9 ps after the mean clock where flat
timing puts it 20.8 ps after, 7.1 ps apart (runs ``r10-budgets-r12`` and
``flat-timing-9``). The check times the slice through its view, so it takes
the arrival at the pin rather than at the first cells inside, and the
slice's mean register clock as measured with its own driving cell rather
than at the edge that the top's spine gives. The sign-off also extracts the
wires again. The repair margins are no part of this margin, because each
level keeps its own. A margin of 8 ps, the gap of 7.1 ps rounded up, is
therefore enough, and the budgets of the table are the release 1.2
arrivals less 8 ps.

A higher budget moves hold delay from the slice to the top. In the slice
that delay is built once for each of the eight copies. At the top a
broadcast register drives both slices of its column, so a buffer ahead of
the split serves two copies. The hold buffers of the final databases
(``make hold-census``):

==========================  ========================  ========================
Hold buffers                Budgets up to 1.2         Release 1.3 budgets
==========================  ========================  ========================
Slice, on slice inputs      1,109 (568 pins)          503 (503 pins)
Slice, all                  1,199                     531
Top, on slice inputs        0                         1,922 (1,223 pins)
Top, all                    733                       2,335
Block (eight slices, top)   10,325                    6,583
==========================  ========================  ========================

The figures before are those of the first release 1.3 layouts
(``costs-after-1``, ``hold-census-13``), the figures after those of the
final layouts (``hold-census-14``). The earliest arrivals on the final top
(``slice-input-budgets-14``) leave at least 5.3 ps above each budget
(``scan_in``), 9.5 ps on ``hdr_in_data`` and 14.6 ps on ``hdr_in_offset``.

At the top, pin to T0 and R2 to pin keep the required 470 ps and 530 ps
outside the block. T0 to T1 and R1 to R2 each cross at most 570 um of band
in one cycle on repeated M4 and M6 wires (repeater insertion as in "Optimal n-tier
Multilevel Interconnect Architectures for Gigascale Integration (GSI)",
section IV). At the top's first global placement these paths had 405 ps and
223 ps of slack at the slow corner (run ``place-top-1``). Flat timing across
both levels is the check of these budgets.

Speed grade
-----------

From release 1.3 the block is also sold at 950 MHz. The grade is the same
RTL, layout, outline, pins, SRAMs, spare cells and latency (16 cycles) as
the 850 MHz part, timed with ``clk_core`` at 1.052 ns in ``func`` at the
same corners, OCV and uncertainty. The ring and shift clocks keep 8 ns and
10 ns. The header pipeline's port timing does not scale: its outputs settle
470 ps after its edge and its inputs need 530 ps before the next, so pin to
T0 keeps 582 ps and R2 to pin 522 ps, 124 ps less than at 1.176 ns. Each
SRAM is taken as 2.24 mW. The sign-off configurations ``tcpnorm_slice_950``
and ``tcpnorm_950`` judge the grade, and ``tcpnorm_slice`` and ``tcpnorm``
judge the same layouts at 1.176 ns. The constraints take the functional
period from ``CORE_PERIOD`` (ps), which the grade's configurations set and
which the layout flow sets to 1052, since a layout that meets the shorter
period meets the longer one on every setup path.

The run record 2026-12-23-speed-grade gives each path class of release
1.2's layouts at 1.052 ns. The classes that failed, and what each needed:

==============================  ===========  =========================================================
Class                           Release 1.2  Cause and fix
==============================  ===========  =========================================================
Configuration counters (top)    -82.9 ps     Each 32-bit counter incremented through a carry of 29
                                             gates. The counter now counts in two halves, with a
                                             register that is set while the low half is all ones as
                                             the high half's carry.
Offset generator (top)          -76.1 ps     The four add-rotate-xor rounds ran from the header count
                                             to the offset register in one cycle. The first two
                                             rounds now run a cycle early for the count and the count
                                             plus one, and the registered accept picks one.
``hdr_in_valid`` to CNT_IN's    -74.6 ps     The gate's copy is clocked 93 ps before the top's mean
clock gate (top)                             and its setup is 93 ps. CNT_IN is clocked in every cycle
                                             and loads through a multiplexer, as the header count
                                             does.
R1 to R2 (top)                  -18.2 ps     Band wires sized for 1.176 ns. The flow's repair at the
                                             grade's period.
Forwarding select, PAWS and     -20.8 ps     Paths of s5 to s7 and of s8 to s10 that the repair had
rewrite (slice)                              left at 1.176 ns. The flow's repair at the grade's period,
                                             with LVT where it pays.
==============================  ===========  =========================================================

Each RTL change keeps the latency of every header at 16 cycles and the
behaviour at every port. The one internal change that the interface
description names is that a KEY_HI write reaches the offsets one cycle
later than before, which no port can time, since the key arrives through
the ring's handshake.

Skew is no lever for the header ports. Their minimum input delay is 0, the
input class has only a few ps of hold at FF, and each ps given to T0 comes
back as hold delay on the same path, while port registers stay within 5% of
the period of the mean. The header input class keeps the floorplan of
release 1.2 (T0 in the band above the pins).

Ideas were judged on the flow's own timing at the grade's constraints, at
SS and FF, at the clock tree and at global route, and routing started only
when global route was within 5% of the period (-52.6 ps).

With these changes both levels meet the grade on the layouts that also
sign off at 850 MHz: setup at SS at 1.052 ns is +42.4 ps in the slice and
+55.3 ps at the top, and hold at FF +2.3 ps and +0.9 ps, with the repair
margins of 5 ps and 15 ps unchanged (runs ``slice-950-signoff-2`` and
``top-950-signoff-2``, on the layouts with the boundary budgets above). The
first layouts of the grade, with the boundary of release 1.2, had +44.1 ps
and +62.4 ps (``slice-950-signoff-1`` and ``top-950-signoff-1``).

Power
-----

A slice uses M1 and M2 rails, M5 and M6 straps and power pins on M6, with a
macro grid joining the SRAMs' M4 pins from M5. The top adds M1 and M2 rails
and M5 and M6 straps in the band, M7 straps over the whole die to join M6 to
M8, and M8 and M9 straps. Each rail is fed along the M9 strap under every
bump pad of the chip's array over the block (doc/integration.rst). Each SRAM
is taken as 2 mW, 128 mW for the block. The static drop limit of 3% per rail
is shared as 0.8% inside a slice and 2.2% at the top, since the drops of the
two levels add. The whole block is estimated at 200 to 340 mW (1.4 to
2.4 W/mm2), the low end because each slice's pipeline is clock gated on its
own valid.

The sign-off measures more, because each slice counts at the power of its own
workload, a header in every cycle, while in the block a slice receives one
header in eight on average: 57.5 mW a slice and 482 mW for the block
(3.4 W/mm2). The top's grid is sized for that. M7 has a strap of each rail
every 2.7 um over the slices, M8 2 um straps every 6.4 um, and M9 a group of
three 2 um straps under each column of bump pads. The drop analysis takes a
slice's current into the middle of each of its M6 supply pins, so the M7
pitch sets how far that current runs along a pin before it reaches the top's
grid (run record ``top-ir``).

Clock tree and scan
-------------------

The top's core tree enters from the top edge and is built for the top's
own registers alone, with the slice clock pins taken off. Each slice clock
pin then gets a spine of its own: a root cell beside the tree's root
buffer, one cell every 110 um along the band and one at the pin. The pin
must be clocked earlier than the band registers by the slice's insertion
delay, which the slice's timing views give. A far slice's spine is built of
``BUFx16f`` cells; where even those come late, the tree's root buffer takes
the size that delays the registers by the lateness. A near slice's spine,
which would come early, takes the weakest cell that still brings its pin in
time, and delay cells at the pin make up the rest. Fed as sinks of the
register tree instead, the slice pins made the builder delay every register
behind the long branch to them. The ring clock has its own small tree at
the ring node.

Inside the slice a normal tree is built for the registers. The tree
builder's skew target is 60 ps in the slice and 30 ps at the top. It keeps
back 45 to 64 ps for skew on purpose, so a target below that leaves it no
room. In the slice a 30 ps target gave a tree of 8 levels and 539 buffers
with 318 ps of latency, and 60 ps gives 5 levels and 439 buffers with 237
to 248 ps, the skew at the registers staying near 12 ps. At the top 76 ps
made the registers 47 ps later, so the top keeps 30 ps (run record
2026-12-23-release-1.2).

The SRAM clock pins are taken off before the tree is built and hung on it
afterwards. Each SRAM has a leaf buffer in the row below its clock pins, and
one trunk buffer in the middle of the row drives all eight leaf buffers.
The trunk is fed from the tree net, and given the size, whose mean arrival
at the SRAM clock pins comes nearest the registers' mean arrival less 50 ps
at the slow corner. Each leaf buffer then takes the size (``BUFx24`` to
``BUFx6f``) whose arrival at its own SRAM comes nearest that aim, with an
edge of at most 70 ps at SS at the SRAM pins; the sign-off holds clock pins
to 60 ps at the typical corner. Every SRAM clock pin must lead the
registers' mean by 50 ps within 10 ps at SS. The lead keeps the SRAM
inputs, whose view asks for 50 ps of hold at every corner, clear of hold
repair, and the SRAM paths have over 600 ps of setup slack to give.

The lead has to scale with the corner. In release 1.1 each leaf buffer
stood below the macro row and drove 34 um of wire to the clock pins at the
far end of the pin edge. The delay of that wire is the same at every
corner, so the SRAMs led by 24 to 33 ps at SS and trailed the registers by
up to 8 ps at FF, and 478 SRAM inputs a slice took hold buffers.

Every functional flop is a scan flop, except the first stage of each
synchronizer and the flops of the reset synchronizers (four of
``rst_core_n`` in the core domain, two of ``rst_ring_n`` and two of
``rst_core_n`` in the ring domain), which need an asynchronous clear that no
scan flop of the kit has. Every clock gate is an ICG with its test enable on
``test_mode``. Chains stay in one clock domain. Each slice has four chains
of about 2,100 flops brought straight to top ports, the top has four
core-domain chains of about 1,500 flops and one ring-domain chain, and no
chain is longer than 2,500 flops. Spare flip-flops stay off the chains.

Placement stitches each chain by location, before the clock tree exists.
Once the tree is built, a stage of the flow orders each chain again by the
tree, with these rules:

- A chain keeps its flops, its first and its last flop, so its scan ports,
  the ``scan_in`` budget and the integration notes stay true. Only the
  flops between the ends move.
- The flops of one clock leaf net follow each other. A hop within a leaf
  needs no hold delay, since both flops see the same clock.
- The leaves are visited in the order of least cost, where a hop between
  leaves costs its length in um and 4 um for each ps by which the capturing
  leaf's clock arrives later than the launching leaf's, less an allowance of
  5 ps (arrivals at SS). A hop from a later leaf to an earlier one thus
  gains the skew on its hold check instead of losing it.
- Inside a leaf the chain enters at the flop nearest the previous leaf and
  leaves at the one nearest the next.

The stage rewrites the chain report, and the floorplan check's chain rules
run on the ordered database against the placed one (``make
check-scan-order``): each chain in one domain, at most 2,500 flops, with the
same flops and ends, and no spare flop on a chain. The scan shift check on
the final netlists and the shift mode's sign-off remain the proof.

Six-slice part
--------------

From release 1.4 the block is also built with six slices, for a chip that
tracks 1,536 connections in a pipe. Throughput stays one header per cycle,
and every requirement of the eight-slice part at 850 MHz holds: clocks,
modes, corners, OCV and uncertainty, port budgets, latency of 16 cycles,
the 2.2 to 1 outline with the header pins on the long bottom edge and the
ring on the top edge, 54% at each partition's start, 10 um channels, the
routing layers, the IR split of 0.8% and 2.2% with 2 mW an SRAM, no SLVT,
full scan and clock gating, spare cells, the hold repair margins and the
slice input budgets that the top's flow holds. The 950 MHz grade is not
offered for it.

Each six-slice level is a module of its own, so that no cell name of the
hand-off stands for two layouts:

==================  =====================================================
Module              Contents
==================  =====================================================
``tcpnorm6_slice``  ``tcpnorm_slice`` as ``u_slice``, nothing else
``tcpnorm6``        ``tcpnorm`` at ``NUM_SLICES = 6`` as ``u_top``
==================  =====================================================

``tcpnorm`` takes ``tcpnorm6_slice`` in the generate block ``gen_six``,
which exists only at six slices, and its eight-slice loop then runs no
pass, so every name of the eight-slice part stays as it was. Every internal
name of a six-slice level carries the wrapper's instance name in front
(``u_slice.`` and ``u_top.``), and its constraints, configurations and
scripts take that prefix. ``scan_in`` and ``scan_out`` are 29 bits: four
chains a slice and the top's five. Headers of slice numbers 6 and 7 go to
slice 0 with ``hdr_in_pass`` set and leave unchanged with the no-state
verdict (section Ownership and pass).

**Outline.** The slice's cells and SRAMs are those of the eight-slice slice,
so its core area at 54% is too. Three columns of slices with two 10 um
channels and 5 um margins give 2.2 to 1 with a wider and shorter slice:

=============  ===================================================  =============
Figure         Derivation                                           Value
=============  ===================================================  =============
slice die      154.494 x (297 rows x 0.27 + 2 x 1.08)               154.5 x 82.4 um
top width      3 x 154.5 + 2 x 10.0 + 2 x 5.0                       493.6 um
top height     2 x 82.4 + 50.2 + 2 x 5.1                            225.2 um
outline        493.6 / 225.2                                        2.19 to 1
die areas      slice and top                                        12,723 and 111,152 um2
=============  ===================================================  =============

The band keeps its height, because each broadcast and return bit still
crosses any cut of it once. The locked area goals (12,800 and 112,000 um2)
leave 1% for row and site rounding.

**Slice floorplan.** The four SRAM pairs keep the far edge but stand
1.468 um from the west core edge, the place the released slice's row has
relative to the tracks and supply straps, so that the 24 um east of them are
one strip of rows with taps. The logic rows below the SRAMs are about 44.5
um tall instead of 58 um, and with the strip the placeable rows keep
7,374 um2 against the released slice's 7,501 um2. Row utilization
(standard cells, taps and spares over the placeable rows) is 60.0% at the
start against 58.9% in the released slice, and it, not the 54%, sets the
placement density.

**Top floorplan.** Three columns have no middle channel, so the core clock
enters at the top edge above the middle column at the die's centre and
crosses that column's top slice on M7 to the band. The other central pins
(ring, resets, the top's scan and test ports) gather around it with the
middle column's scan pins. The band's supply straps stop 0.3 um short of
each slice's side edges.

**Boundary.** The top's constraints take the slice's cell name and its mean
register clock at each view corner from the layout flow, which measures
them on the routed slice of the part (``make
tcpnorm6_slice-register-clock``); the clock tree takes the slice's register
span from the same measurement. The eight-slice part keeps the figures of
its released layouts (122.5, 160.7 and 228.8 ps at FF, TT and SS, and
27 ps). The slice's constraints are the eight-slice slice's, hold budgets
included.

**Size.** The six slices come to 146,000 cells at synthesis and the top's own
to about 15,400, 161,400 in all, with 48 SRAMs. The cell ceilings of the
locked limits are 52,000 a slice and 32,000 at the top for both parts, twice
each level's estimate on purpose, since synthesis settings alone move a
count by half.

Spare cells
-----------

Both levels hold spare cells, so that a late fix of function or timing
needs new metal masks only. The spares are grouped in islands of the same
mix, RVT only, placed at the floorplan stage:

==========================  =====  =====================================
Cell                        Count  Function
==========================  =====  =====================================
``INVx1_ASAP7_75t_R``       2      inverter
``BUFx2_ASAP7_75t_R``       2      buffer
``NAND2x1_ASAP7_75t_R``     3      NAND2
``NOR2x1_ASAP7_75t_R``      3      NOR2
``AND2x2_ASAP7_75t_R``      1      AND2
``OR2x2_ASAP7_75t_R``       1      OR2
``XOR2x1_ASAP7_75t_R``      1      XOR2
``XNOR2x1_ASAP7_75t_R``     1      XNOR2
``AOI21x1_ASAP7_75t_R``     1      AOI21
``OAI21x1_ASAP7_75t_R``     1      OAI21
``AOI22x1_ASAP7_75t_R``     1      AOI22, also a 2-to-1 mux with an inverter
``SDFHx1_ASAP7_75t_R``      2      scan flip-flop, the type of both levels
``ICGx1_ASAP7_75t_R``       1      clock gate
``TIELOx1_ASAP7_75t_R``     2      tie low, one for each of the island's two rows
==========================  =====  =====================================

An island holds 20 spare cells and two tie cells in about 2.65 um2, two
rows of about 5.3 um.

==========  ===========================  ============  ================  ===============
Level       Region                       Grid          Pitch (x, y)      Farthest cell
==========  ===========================  ============  ================  ===============
slice       logic rows below the SRAMs   5 x 4 = 20    25.96, 14.52 um   20.2 um
top         the whole band               10 x 2 = 20   55.80, 25.11 um   40.5 um
==========  ===========================  ============  ================  ===============

An island stands at the centre of each grid cell, so no standard cell of
the level lies further from an island, and so from every spare function,
than half a pitch in x plus half a pitch in y, the table's last column as a
Manhattan distance. In the slice no island lies in the SRAM channels,
which hold no rows. At the top the ten columns run from end to end of the
band, five on each side of its middle, so the ingress, return, offset
generator, configuration and ring logic each have a full island within
40.5 um. Each level holds 400 spare cells and 40 tie cells, 53.1 um2 of
cell area. Against the placed standard cells of release 1.1 (27,106 in the
slice and 26,189 at the top, the spares included) that is 1.5% at each
level.

The spares are placed before global placement, so the utilization at the
start counts them. The outline is frozen, so the slice starts at 54.33%
with the spares against the requirement's 54% (53.90% without them), as the
floorplan script estimates the scan swap. The floorplan check reads 54.6%
from the scan netlist itself, within its tolerance of 2 points. The band
starts at 11.2% of its rows, since its height is set by the wires that
cross it.

Every input of a spare is tied low through its island's tie cells, and
every output is left open. The cells are fixed and marked don't-touch, so
that no repair, resizing, tree or removal step changes them, and the scan
stitching leaves the spare flip-flops out, since their clock pins are not on
a clock. The clock pins of the spare flip-flops and clock gates are tied
low as well: on the tree, each would load a leaf buffer and draw clock
power in every cycle for nothing, and would skew its leaf. A spare
flip-flop that an ECO uses is joined to the nearest leaf net of the clock
that the changed netlist gives it, which changes that leaf net's wires and
adds one load to it.

The spares are of x1 and x2 strength, and an island lies up to 26 um from
the next, so a patch net can outgrow its driver. Each spare that an ECO uses
drives at most 0.8 um of net half-perimeter for each fF of its output's
max_capacitance in the Liberty view: 37 um for an x1 cell and 74 um for
BUFx2. The ECO stage moves each patch gate to the free spare of its
function that shortens its nets most, and puts a spare BUFx2 ahead of the
farthest loads of a net that is still longer. The reach is set from the
first rehearsal on release 1.2, where one INVx1 drove a flop and two SRAM
write pins over about 100 um with a 378 ps edge at SS, against the limit of
320 ps.

Rehearsal variant: PAWS strike
------------------------------

This section is not part of the released function. It describes the change
of function that rehearses a metal-only ECO on the slice (see Spare cells and
the integration notes). Its RTL, model and testbench changes are kept as
patches beside the rehearsal's test case and are never applied to the
released sources.

The state row takes bit 240 as STRIKE, so the spare field becomes bits 255
to 241. STRIKE is set by a PAWS failure and cleared by an accepted segment or
a SYN, so a context with STRIKE set has failed PAWS since its last accepted
segment.

* A SYN (rule 3) clears STRIKE with the rest of the row.
* A segment that fails PAWS (rule 5) sets STRIKE and writes the row back with
  no other field changed. If STRIKE was already set, the verdict is MALFORMED
  in place of PAWS, and the verdict counters count it as MALFORMED. The
  header is still returned unchanged.
* An accepted segment (rule 7) clears STRIKE.
* WINDOW, NO_CONTEXT, MALFORMED option lists and passed headers leave STRIKE
  as it is, and still write no state.

Forwarding covers STRIKE like every other field of the row, so the second of
two back-to-back failing segments on one context sees the first one's
STRIKE. The latency, the ports and the verdict codes are unchanged.
