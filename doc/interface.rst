TCP option normalizer: interface
================================

This is what you see at the ports and registers of ``tcpnorm`` and of its
slice ``tcpnorm_slice``. The function behind them is in the specification
(doc/plan.rst).

Ports of the top
----------------

=====================  ====  =====================  ==========  =====================================================
Port                   Dir   Width                  Clock       Use
=====================  ====  =====================  ==========  =====================================================
``clk_core``           in    1                                  core clock, 850 MHz
``rst_core_n``         in    1                      async       core reset, active low
``clk_ring``           in    1                                  ring clock, 125 MHz
``rst_ring_n``         in    1                      async       ring reset, active low
``hdr_in_valid``       in    1                      clk_core    a header is presented
``hdr_in_data``        in    512                    clk_core    header word, byte k in bits 8k+7 to 8k
``hdr_in_meta``        in    64                     clk_core    metadata
``hdr_out_valid``      out   1                      clk_core    a header is returned
``hdr_out_data``       out   512                    clk_core    rewritten header word
``hdr_out_verdict``    out   8                      clk_core    verdict code
``ring_in_valid``      in    1                      clk_ring    ring beat from the previous node
``ring_in_data``       in    32                     clk_ring
``ring_out_valid``     out   1                      clk_ring    ring beat to the next node
``ring_out_data``      out   32                     clk_ring
``test_mode``          in    1                      static      1 in the shift mode
``scan_en``            in    1                      static      1 in the shift mode
``scan_in``            in    4 x NUM_SLICES + 5     shift       one bit a chain
``scan_out``           out   4 x NUM_SLICES + 5     shift       one bit a chain
=====================  ====  =====================  ==========  =====================================================

There is no ready signal. The header port takes one header in every cycle in
which ``hdr_in_valid`` is high, from the core release edge on. The header
returns exactly 16 cycles later: a header sampled on edge n is seen by the
neighbour on edge n + 16 with ``hdr_out_valid`` high. In every cycle with
``hdr_out_valid`` low, ``hdr_out_data`` and ``hdr_out_verdict`` are 0.

Metadata
~~~~~~~~

=========  ====================================================
Bits       Field
=========  ====================================================
10:0       context index; bits 10 to 8 are the slice number
11         direction of the segment (the sender)
15:12      ignored
23:16      byte offset of the TCP header in the packet
39:24      byte offset of the end of the segment in the packet
63:40      ignored
=========  ====================================================

Scan chains
~~~~~~~~~~~

Chain c of slice s is on ``scan_in[4s+c]`` and ``scan_out[4s+c]``. The top's
own core-domain chains follow, four of them at ``4 x NUM_SLICES`` to
``4 x NUM_SLICES + 3``, and the ring-domain chain is the last bit. Every chain
shifts on the rising edge of its domain's clock with ``scan_en`` high. In the
RTL the chains are not yet stitched and ``scan_out`` is 0.

Pin order
~~~~~~~~~

The header pipeline's bit order, which is the left-to-right order of the pins
on the bottom edge, is ``hdr_in_valid``, ``hdr_in_meta[0]`` to
``hdr_in_meta[63]``, ``hdr_out_valid``, ``hdr_out_verdict[0]`` to
``hdr_out_verdict[7]``, and then for each byte lane k from 0 to 63,
``hdr_in_data[8k]`` to ``hdr_in_data[8k+7]`` followed by
``hdr_out_data[8k]`` to ``hdr_out_data[8k+7]``. The top edge carries the
ring, both clocks and resets, and the test ports.

Ports of the slice
------------------

Every slice input goes straight to a flop and every output comes straight
from one.

=====================  ====  =====  ==================================================
Port                   Dir   Width  Use
=====================  ====  =====  ==================================================
``clk_core``           in    1      core clock
``rst_core_n``         in    1      registered core reset from the top, synchronous,
                                    active low
``hdr_in_valid``       in    1      the slice owns this header
``hdr_in_pass``        in    1      carry the header without state access
``hdr_in_data``        in    512    header word
``hdr_in_meta``        in    64     metadata
``hdr_in_offset``      in    32     new offset for this header
``hdr_out_valid``      out   1      the slice returns a header
``hdr_out_data``       out   512    rewritten header word, 0 without a valid
``hdr_out_verdict``    out   8      verdict, 0 without a valid
``test_mode``          in    1
``scan_en``            in    1
``scan_in``            in    4      one bit a chain
``scan_out``           out   4
=====================  ====  =====  ==================================================

The slice returns a header exactly 12 cycles after its input register sampled
it (s0 to s11).

Registers
---------

The registers are 32 bits wide and reached over the ring. A read of an
address that has no register, and a write to a read-only one, give status
BADADDR and change nothing.

=======  ============  ======  ===========  =========================================================
Addr     Name          Access  Reset        Content
=======  ============  ======  ===========  =========================================================
0x0000   CTRL          RW      0            bit 0 ENABLE: state is created and checked. Bits 31:1
                                            read as 0 and ignore writes.
0x0001   KEY_LO        RW      0            low word of the next key, held until KEY_HI is written
0x0002   KEY_HI        RW      0            writing it commits {KEY_HI, KEY_LO} as the key. Reads
                                            give the high word of the committed key.
0x0003   ID            RO      0x544E0800   0x544E in bits 31:16, NUM_SLICES in bits 11:8
0x0010   CNT_IN        RW      0            headers taken at the input port
0x0011   CNT_ACCEPT    RW      0            headers returned with ACCEPT
0x0012   CNT_NEW       RW      0            headers returned with NEW
0x0013   CNT_NOSTATE   RW      0            headers returned with NO_STATE
0x0014   CNT_NOCTX     RW      0            headers returned with NO_CONTEXT
0x0015   CNT_PAWS      RW      0            headers returned with PAWS
0x0016   CNT_WINDOW    RW      0            headers returned with WINDOW
0x0017   CNT_MALFORM   RW      0            headers returned with MALFORMED
=======  ============  ======  ===========  =========================================================

The ID register reads 0x544E0600 in a six-slice build. The counters are 32
bits and wrap to 0. CNT_IN counts on the edge that samples the header, and
the verdict counters count on the edge at which ``hdr_out_valid`` is
registered. Writing a counter sets it, so you can test its wrap.

Before any state is created, write KEY_LO, then KEY_HI, then set ENABLE. The
key and the enable bit are cleared by the core reset. The enable bit is
independent of the key: setting it without a key uses the key 0.

Requests that meet
------------------

======================================================  =====================================================
Case                                                    Outcome
======================================================  =====================================================
two headers of one context 1, 2, 3 or 4 cycles apart,   the later one sees all updates of the earlier one,
in either direction                                     exactly as if they were far apart
a header of a missing slice and a slice 0 header with   the pass header touches no state, and the slice 0
the same low context bits, within 4 cycles              header sees only its own context's history
a ring write to CTRL or the key while headers flow      a header sampled at T0 in the cycle after a CTRL write
                                                        takes effect, or in the second cycle after a KEY_HI
                                                        write does, uses the new value, earlier ones the old.
                                                        Headers in flight finish as decoded. Stop the traffic
                                                        around the write if you need an exact boundary.
a counter read in the cycle in which it counts          the read gives the value before that cycle's count
a counter write in the cycle in which it counts         the written value is kept and that cycle's count is
                                                        lost
KEY_LO written twice before KEY_HI                      the second value is the one committed
a ring access during a core reset                       the frame is answered REFUSED, nothing is done
a ring access before the core has seen the end of its   REFUSED, nothing is done. With ``clk_core`` at its
reset flag                                              specified frequency and the ring out of reset, an own
                                                        frame sampled on ring edge 10 or later after
                                                        ``rst_core_n`` rises, counted as for the ring release
                                                        edge, is not REFUSED. Simulation refuses none from
                                                        edge 7.
a core reset while a ring access is open                the frame is answered REFUSED. The access may have
                                                        been done before the reset, whose clearing then
                                                        undoes it. It is never done after the reset. A
                                                        reset that starts less than three ring cycles
                                                        before the frame leaves can come after the node has
                                                        taken the answer DONE, and then clears the access
                                                        that the frame reports.
a ring reset while a ring access is open                the frame is lost with the frames in flight. The
                                                        request stays up until the core answers it, so the
                                                        access is done once, or not at all when a core reset
                                                        refuses it. Own frames are answered BUSY until the
                                                        handshake is back to idle.
an own frame while the previous access is still open    BUSY, nothing is done
a ring access during a ring reset                       the beat is not taken, nothing is done
a header at the core release edge, and the edge before  taken from edge 8 on. In simulation edge 7 is taken
                                                        too. Edge 6 and earlier never.
a beat at the ring release edge, and the edge before    taken from edge 5 on. In simulation edge 4 is taken
                                                        too. Edge 3 and earlier never.
======================================================  =====================================================

Reset behaviour
---------------

===============  ============================================================  ====================================
Reset            Cleared                                                       Kept
===============  ============================================================  ====================================
core alone       pipeline valids, context valid bits, header count,            ring node, frames in flight on the
                 configuration, counters. The headers that the neighbour       ring (own frames answered REFUSED)
                 samples on the first three ``clk_core`` edges after
                 ``rst_core_n`` falls still leave, complete. The others in
                 flight are lost, and none leaves after them.
ring alone       frames in flight on the ring. The beat that the output        header path, configuration,
                 register takes on the first ``clk_ring`` edge after           counters, an open access, which
                 ``rst_ring_n`` falls still leaves, and when it is a command   the core still answers once
                 beat its data beat leaves on the second. No other beat
                 leaves until the reset ends.
===============  ============================================================  ====================================

Neither reset changes the SRAM contents. A context's state row is read only
after a SYN has set its valid bit, which writes the whole row.
