Trial netlist: cell counts, slice count and placed timing
=========================================================

The first synthesis of the full RTL sized the block and decided the slice
count. Both levels were then placed at full size on the designed floorplan.

Cell counts and NUM_SLICES
--------------------------

Synthesis at the slow corner with RVT and LVT cells, 1.176 ns, registers
kept by name (run ``synth-slice-1`` and ``synth-top-1``):

==========================  ==========  =========  ==============
Level                       Cells       Flops      Area (um2)
==========================  ==========  =========  ==============
slice                       24,124      8,395      5,898 (2,202 of
                                                   it in SRAMs)
top, 8 slices, flat OR      15,135      6,336      2,496
top, 8 slices, OR chain     17,557      6,336
top, 6 slices               12,910      5,226
==========================  ==========  =========  ==============

Eight slices and the top come to 8 x 24,124 + 17,557 = 210,549 cells, and
six to about 157,600. Eight is nearer the 224,000 of the requirements, so
``NUM_SLICES`` stays 8. The slice is 1,900 cells under the plan's 26,000,
mainly because the header delay line of 6,100 flops is the bulk of it and
the parser came out at 4,100 cells.

Slice placement
---------------

The first floorplan took the SRAM row (126.9 um) as the core width. At 54%
it gave a 129.1 x 98.0 um slice, and the top's outline came to 2.12:1, out
of the 3% tolerance around 2.2. The slice was widened to a 132 um die, which
is the plan's figure, and its height follows from the utilization
(``place-slice-2``)::

    floorplan: cells 3696.2 um2 (scan 612.0 more), SRAMs 2247.2 um2
    floorplan: core 129.816 x 93.690 um, die 131.976 x 95.850 um, utilization at start 53.9%
    worst slack max 67.5
    tns max 0.0

The worst paths are in the parser's walk stage 3 and the rewrite's
checksum sum, at +67 to +82 ps. The state loop is not among the ten worst.

Top placement and the band (DR1)
--------------------------------

With a flat OR of the four R1 copies, synthesis merged each bit's four
copies in one tree, so that every column's copy crossed the middle of the
band (``place-top-1``). Global route read 1,164 nets on M4 and M6 at the
middle cut, 63.6% of the tracks against the plan's 60%, and the band check
failed. Each return bit is now an OR chain from the outer columns towards
the column above its pin, with the links kept through synthesis. That cost
2,400 cells and gave (``place-top-2``)::

    floorplan: band of 50.220 um for 1098 nets (577 broadcast, 521 return) at 60% of 36.5 tracks/um
    floorplan: die 568.026 x 252.180 um, ratio 2.252, band 100.980 to 151.200 um
    band overflow on M2-M7: 0 tracks
    highest share of the M4+M6 tracks at a cut: 57.2% (plan 60%)
    worst slack max 51.3

The band carries 577 broadcast nets rather than the plan's 608, because the
broadcast copies carry only the 33 metadata bits that the slice reads.

What was not checked
--------------------

The top's placed timing treats each slice as a black box whose inputs need
60% of the period and whose outputs arrive after 60%, from its budget, not
from the routed slice's views. Clocks are ideal at both levels, and no hold
analysis was run. Flat timing across the levels was not run.
