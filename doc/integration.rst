TCP option normalizer: integration notes
========================================

The block ``tcpnorm`` is handed to chip integration as a GDS, an abstract
(LEF), timing views (Liberty) for the slow, typical and fast corners, the
final netlist, its parasitics (SPEF) and the constraints (SDC) of the modes
``func`` and ``shift``. The chip carries four copies, one per pipe. This note
gives what you need to place and connect one copy. Figures that come from a
layout name the run that made them in the run records (runs/).

Pins
----

The bottom (long) edge carries the header buses and the verdict in the
header pipeline's bit order, left to right:

1. ``hdr_in_valid``
2. ``hdr_in_meta[0]`` to ``hdr_in_meta[63]``
3. ``hdr_out_valid``
4. ``hdr_out_verdict[0]`` to ``hdr_out_verdict[7]``
5. for each byte lane k from 0 to 63: ``hdr_in_data[8k]`` to
   ``hdr_in_data[8k+7]``, then ``hdr_out_data[8k]`` to ``hdr_out_data[8k+7]``

The pins are on M7, so the header pipeline can reach them from above the
block's bottom edge without crossing. The top edge carries ``ring_in_*``,
``ring_out_*``, both clocks and resets, ``test_mode``, ``scan_en``,
``scan_in`` and ``scan_out``. The left and right edges have no pins.

Clocks
------

``clk_core`` runs at 850 MHz (1.176 ns) in the mode ``func`` and at 100 MHz
in the mode ``shift``. ``clk_ring`` runs at 125 MHz (8.0 ns) in ``func`` and at
100 MHz in ``shift``, and is asynchronous to ``clk_core``. The core clock
enters at the top edge and is distributed inside the block. The block's
timing views include its own insertion delay, so you balance the chip's tree
to the clock pin as the views give it.

The header ports are timed against ``clk_core`` with 470 ps of input delay
and 530 ps of output delay outside the block, counted from the mean arrival
of the clock at the block's port registers. The ring ports have 4.0 ns on
each side against ``clk_ring``.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low and may be asserted and
released at any time, asynchronously to both clocks. The block synchronizes
each in its own domain. After ``rst_core_n`` rises, the header pipeline must
not present a header before the eighth rising edge of ``clk_core``, counting
the first edge after the rise as edge 1. After ``rst_ring_n`` rises, the ring
master must not send a beat before the fifth rising edge of ``clk_ring``. The
specification (doc/plan.rst, "Clocks, resets and modes") gives what each reset
alone does.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in function and at 1 in scan
shift. Each scan chain has one input and one output pin, shifts on the clock
of its domain, and inverts along its length, because the kit's scan flop has
only an inverted output. Chain c of slice s is on bit 4s+c of ``scan_in`` and
``scan_out``, the top's four core-domain chains follow, and the ring-domain
chain is the last bit.

Power
-----

The block has one supply pair, VDD and VSS at 0.7 V nominal. Its top metal
for power is M9, with straps of each rail running under the chip's bump array.
The static IR-drop figures assume that the chip feeds each rail along the M9
strap under every bump pad of its array over the block, with pads about
16 um wide at a pitch of 50 um for each rail, so that every M9 strap of the
block lies under a row of pads of its own rail. With a sparser array the
drop inside the block rises above its 2.2% share at the top level.

The SRAMs are taken at 2 mW each, 128 mW for the 64 macros of the block.
