Top back end: from placement to a routed top
============================================

The top was taken from placement through the clock trees, repair, global
and detailed routing, a hold ECO, fill and GDS with the slices' routed views.
Six problems came up in turn. Each row of the table below is a run in
``runs.csv``.

Crosstalk buffers filled the band
---------------------------------

The first global route stopped in its hold repair with RSZ-0050 (maximum
utilization reached). Its repair of slews had first buffered 21,913 nets
"into or over blocks", 24,777 buffers in all, which took the band from 18.5%
to 78% utilization. That buffering is the router's cure for crosstalk on
slice inputs and on wires over the slices, which no limit asks for. It is
turned off for the top in ``tools/hooks/top/open.tcl``. The same run showed
setup at -191 ps on the enables of the split counter clock gates, behind the
extra buffers.

T0's clock gate
---------------

The earlier routed trial's sign-off failed setup at one path,
``hdr_in_valid`` into the enable of T0's clock gate, by 102 ps
(setup/func/SS). The gate is clocked at the root of its own branch, ahead of
the registers, and the input budget (470 ps outside the block) leaves no
room for that. T0 is now clocked in every cycle, and only the T1 copies are
gated (``rtl/tcpnorm_ingress.sv``).

Hold after routing
------------------

With a 5 ps hold margin, two header inputs into T0 missed hold at the fast
corner by 7.4 ps after routing, and a 15 ps margin at global route did not
reach them (-8.1 ps). The clock of those T0 flops arrives 34 ps after the
mean that the input budget counts from, and the estimate at global route
read less. The new ``eco`` stage extracts the routed wires, repairs hold only
where it misses, and routes the changed nets again. It took the fast-corner
hold to +10.5 ps with 151 nets rerouted and no router marker.

IR drop
-------

The first sign-off drop was 7.59% on VDD and 6.39% on VSS against the top's
2.2%, at 482 mW, with each slice at the 57.5 mW of its own sign-off run. The
analysis feeds each rail at the bump pads along the M9 straps and takes each
slice's current into the middle of each of its eighteen M6 supply pins, so a
slice's 82 mA entered the top's grid along one line down its centre. The
grid had M7 of 0.544 um every 10.8 um a rail, M8 and M9 of 1.6 um every 21.6
and 50 um.

M8 and M9 carry nothing but supply, so they went to the kit's 2 um width
limit: M8 every 6.4 um a rail, and M9 as a group of three straps under each
column of pads (the grid builder dropped straps set 3.2 or 4 um apart). M7
went to 5.4 um. That gave 2.38% and 2.24%. To find where the rest lay, the
sign-off's own drop script was run again outside the project with one layer
at a time set to nearly no resistance: M6 (the slices' pins) took VDD from
2.38% to 0.43%, M9 to 2.22%, M7 to 1.99%, M8 to 1.39%, and the vias V6 to V8
to 2.16%. Most of the drop was the run along a slice pin from its middle to
the nearest M7 strap, up to 3.5 um. With M7 every 2.7 um a rail the drop is
1.73% and 1.85%.

=========================  ==========  ==========  ========================
Grid                       VDD drop    VSS drop    Run
=========================  ==========  ==========  ========================
first                      7.59%       6.39%       ``top-ir-1``
M8, M9 at 2 um, M7 5.4     2.38%       2.24%       ``top-ir-2``
M7 every 2.7 um            1.73%       1.85%       ``top-ir-3``
=========================  ==========  ==========  ========================

The denser M7 leaves 3,680 free M7 tracks between the die margins for the
1,098 header pins (6,197 before), and routing stayed clean.

Scan enable slew
----------------

The first whole sign-off of the routed top (``top-signoff-1``) failed
electrical on 263 pins, almost all scan-enable inputs, at up to 398 ps
against 320 ps, in both modes::

    fail slew/func/SS: 263 pins over; worst rebuffer1302/A 0.398 ns (at most 0.32),
      u_config.response_data[16]$_DFF_P_/SE 0.3979 ns (at most 0.32)

The flow's constraints hold ``scan_en`` and ``test_mode`` constant in the
functional mode, and under that case analysis the timer gives their nets the
slews of a constant. On the routed database it read 146 ps at that pin,
against 411 ps with the case analysis lifted, so no repair ever saw the
miss. The repairs now lift the case analysis of the ports in
``CASE_FREE_PORTS`` while they repair limits, and the ECO also repairs any
slew over its limit on the extracted wires. The same pin then read 207 ps,
and no pin of the top was over its limit (``top-route-3``).

Clock skew across the levels
----------------------------

Flat timing at SS on the signed-off top (``top-signoff-2``) read a latency
spread of 124.6 ps for ``clk_core``, from an SRAM clock pin at 506.9 ps to a
top register at 631.5 ps. Over the flip-flops' late arrivals alone the
spread was 77.5 ps: the top's registers arrive from 592.3 to 631.5 ps, and
the slices' from 554.0 to 607.6 ps, each slice's within 27 ps. The tree
builder had put the slice clock pins 333 to 360 ps into the tree, short of
what the slices' insertion delay asks.

The tree stage now puts a buffer in front of a slice's clock pin while the
slice's latest register, by its ``max_clock_tree_path``, is short of the top's
latest register. Each slice took one, and the pins moved to 366 to 390 ps.

==========================================  =============  =============
Figure at SS (final stage's parasitics)     Before         After
==========================================  =============  =============
top registers                               592 to 632     587 to 629
slice registers                             554 to 608     591 to 643
spread of the flip-flops, late arrivals     77.5 ps        55.9 ps
the same from the earliest early arrival    97.3 ps        72.3 ps
with the SRAM clock pins                    124.7 ps       87.5 ps
setup WNS (SS), hold WNS (FF)               +68.5, +12.5   +43.3, +9.9
==========================================  =============  =============

The flat check judges the late-arrival spread of the flip-flops against
60 ps. It reports the other two figures without judging them: the SRAM
clocks lead their registers by design (the slice's tree aims them 50 ps
ahead, for the hold of their inputs), and the early arrivals differ from the
late ones by the timer's minimum slews even with no derate.

Not checked
-----------

The slices count at the power of a header in every cycle, which is eight
times a slice's mean share of the traffic; no run took the drop at that
share. The drop with a slice's current spread over its area, as in the
slice, rather than at the middle of its pins, was not computed.
