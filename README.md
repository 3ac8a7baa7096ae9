# TCP option normalizer

The TCP option normalizer of a carrier-grade firewall ASIC checks and
rewrites one TCP header per core cycle in a 400G pipe. It finds the timestamp
and window-scale options, checks each segment against its connection's
stored state (PAWS and scaled window bounds), adds the connection's
timestamp offset, patches the checksum incrementally and returns the header
with an 8-bit verdict, 16 cycles after it entered. The block is a dispatch
top `tcpnorm` with eight copies of a hardened slice `tcpnorm_slice`, each
owning 256 contexts in eight `fakeregfile_128x64` register files, on ASAP7
with RVT and LVT cells only, at 850 MHz and in a 950 MHz grade. From release
1.4 the block is also built with six slices for 1,536 contexts, as the
top `tcpnorm6` with six `tcpnorm6_slice` blocks, at 850 MHz.

![Routed top: eight slices in two rows around the band, supply nets hidden](doc/images/tcpnorm.png)

The picture is the routed top without its supply nets (`make top-picture`):
the top row of slices placed R0, the band with the top's cells, and the
bottom row placed MX under the header wires, which cross it on M7 from the
pins on the bottom edge. The routed slice is in
[doc/images/tcpnorm_slice.png](doc/images/tcpnorm_slice.png) and the placed
top in [doc/images/tcpnorm_place.png](doc/images/tcpnorm_place.png).

## Release 1.4: the six-slice part

![Routed six-slice top: three columns of two slices around the band, supply nets hidden](doc/images/tcpnorm6.png)

The six-slice part serves 1,536 contexts for a lower-cost chip at 850 MHz
(specification, section Six-slice part). Its RTL is the eight-slice part's
one level down: `tcpnorm6_slice` holds the slice, `tcpnorm6` holds the top
at `NUM_SLICES = 6`, and the top takes `tcpnorm6_slice` in a generate branch
that exists only at six slices, so no cell name of the hand-off stands for
two layouts. The slice keeps its cells, SRAMs and constraints in a wider and
shorter outline, with the SRAM row against the west edge and one strip of
rows beside it; the top places three columns of two slices around the same
band, and its core clock enters above the middle column. The routed slice
is in [doc/images/tcpnorm6_slice.png](doc/images/tcpnorm6_slice.png). Every
step, figure and fix is in run record 2026-12-24-six-slice.

`slice6-signoff-2` and `top6-signoff-2` are the whole sign-off runs with
`--record` whose figures stand in [runs/signoff.csv](runs/signoff.csv);
both ran on the layouts that commit `75ebf17` builds, and each ended with **SIGNOFF PASS**, the goals included. The own checks on these layouts passed in `checks6-1`
and `flat6-1`, each with its bad case. The eight-slice part rebuilt with the
release 1.4 flow gives GDS byte-equal to `build-14-3` at both levels
(`e8-verify-2`), so its four release 1.3 runs stand for it. Release 1.4
is the commit that carries this README. `make signoff`, which now rebuilds
both parts in a clean checkout and runs all six whole runs with the release
bars, has not been run on it yet, so it carries no tag (open list).
Both six-slice whole runs, run again with the release bars in this
checkout on the same layouts, ended with **SIGNOFF PASS**, every figure
equal to its record (`slice6-release-1`, `top6-release-1`).

| Target | Limit | Slice `tcpnorm6_slice` | Top `tcpnorm6` | Run |
|---|---|---|---|---|
| Core clock at 850 MHz, 5% OCV, 35 ps uncertainty | 1.176 ns | setup +177.3 ps (SS), hold +2.6 ps (FF), +0.7 ps at SS on `hdr_in_data[418]` | setup +163.8 ps (SS), hold +5.2 ps (FF); shift: setup +210.8 ps, hold +5.2 ps | `slice6-signoff-2`, `top6-signoff-2` |
| Timing across both levels, flat | as above | | register paths setup +176.5 ps (SS), hold +4.2 ps (FF); input paths +160.5 and +5.0 ps; outputs +190.3 ps; against the top's own registers | `flat6-1` |
| Throughput | at least 850 Mheaders/s | 850.3 Mheaders/s (bench workload) | 850.3 Mheaders/s, a header in every cycle over contexts of all six slices | both runs |
| Latency, the same for every header | at most 18 cycles | 16, min 16, max 16 | 16, min 16, max 16 | both runs |
| Cells | | 28,168 placed, 28,514 final | block: 191,250 placed, 194,245 final | `costs6-1` |
| Outline | 2.2:1 within 3% | 154.494 x 82.350 um, 12,722.6 um2 (goal 12,800) | 493.614 x 225.180 um, 2.192:1, 111,152 um2 (goal 112,000) | both runs |
| Partition utilization at start | 54% | 54.33% with the spare cells (53.89% without); rows 59.96% | | `place6-slice-2` |
| Spare cells | 1 to 2% of placed cells | 400 in 20 islands | 400 in 20 islands | `place6-slice-2`, `place6-top-2` |
| Channels between partitions | at most 12 um | | 10.0 um | `top6-signoff-2` |
| Scan chains | at most 2,500 flops | 4 chains of 2,098 and 2,099 | 4 core chains of 1,247 and 1,248 and one ring chain of 362; all 29 of the block shift | `checks6-1` |
| SLVT instances | none | none in netlist or GDS | none in netlist or GDS | `checks6-1` |
| Static IR drop, share of the level | 0.8% slice, 2.2% top | 0.36% VDD, 0.36% VSS | 2.01% VDD, 2.04% VSS, with each slice at 57.60 mW | both runs |
| Static IR drop, both levels | 3% per rail | | 2.36% VDD, 2.40% VSS | both runs |
| Power (TT, bench workload) | | 57.60 mW | 363.25 mW (the six slices 345.60 mW, the top's own cells 17.64 mW) | both runs |
| Core clock skew across both levels, SS | at most 60 ps | | 47.2 ps over 55,367 flip-flops (own flat check at SS) | `flat6-1` |
| Mutants, coverage | 85% and 70% caught, 90% | 96.7% and 100% (one survivor), lines 100%, branches 98.8% | 93.3% and 100% (two survivors, see the open list), lines 100%, branches 99.4% | both runs |
| Slice input hold budgets at the top | each bus at or after its budget | | least 9.5 ps after (`hdr_in_offset` of slice 1, 46.5 ps against 37 ps) | `checks6-1` |
| Top's setup shares at the slice boundary | half the period, 588 ps | | inputs 367.9 ps, outputs 454.9 ps | `checks6-1` |

The 950 MHz grade is not offered for the six-slice part, and its metal-only
ECO stage was not rehearsed (open list). Its costs against the eight-slice
part, each from its runs (run record 2026-12-24-six-slice, section Costs):

| Figure | Slice, 8 | Slice, 6 | Top, 8 | Top, 6 | Block, 8 | Block, 6 |
|---|---|---|---|---|---|---|
| Cells at placement, final | 27,343, 28,120 | 28,168, 28,514 | 27,053, 29,206 | 22,242, 23,161 | 245,797, 254,166 | 191,250, 194,245 |
| Cell area, um2 | 4,725.4 | 4,752.5 | 4,333.5 | 3,499.3 | 42,136.4 | 32,014.5 |
| SRAMs | 8 | 8 | | | 64 | 48 |
| LVT cells | 1,331 | 1,666 | 2,959 | 2,718 | 13,607 | 12,714 |
| Hold buffers (slice inputs, top inputs, scan) | 531 | 539 (474, 0, 65) | 2,335 (1,922 on slice inputs) | 555 (169, 330, 55) | 6,583 | 3,789 |
| Power at TT, mW | 57.341 | 57.600 | 479.574 | 363.246 | | |
| of it leakage, clock, logic | 1.036, 1.166, 3.692 | 1.036, 1.195, 3.949 | 0.007, 2.748, 20.842 | 0.006, 2.304, 17.644 | | |
| IR drop VDD, VSS | 0.33%, 0.37% | 0.36%, 0.36% | 1.73%, 1.84% | 2.01%, 2.04% | 2.06%, 2.21% | 2.36%, 2.40% |
| Die area, um2 | 12,649.9 | 12,722.6 | 143,244.8 | 111,152 | | |
| Slices' share of the top's die | | | 70.6% | 68.7% | | |

The eight-slice figures are release 1.3's (`costs-after-2`, `slice-signoff-11`,
`top-signoff-14`), the six-slice ones `costs6-1`, `slice6-signoff-2` and
`top6-signoff-2`. The six-slice block has 22% fewer cells and 24% less cell
area, and draws 76% of the eight-slice block's power. Its slice has 25%
more LVT cells than the eight-slice slice, timed at the same 1.052 ns in
the wider and shorter outline, and its top has 555 hold buffers against
2,335, 169 of them on slice inputs against 1,922; why the slice inputs
need so many fewer was not traced. The top's drop is 0.28% higher on VDD
and 0.20% on VSS, its worst points in the slices of the middle and right
columns, and the sum stays within 3% on both rails.

## Targets and results

Release 1.3 adds a 950 MHz speed grade. One layout of each level serves
both grades, as one mask set serves two bins: the mission's configurations
sign it off with `clk_core` at 1.176 ns and the grade's (`tcpnorm_slice_950`,
`tcpnorm_950`) at 1.052 ns, at the same corners, OCV and uncertainty, the
header ports keeping their absolute 470 ps and 530 ps budgets and each
SRAM counted at 2.24 mW. The layout flow times the core clock at 1.052 ns
from synthesis on. Release 1.2's layouts failed the grade by 82.9 ps at the
top and 20.8 ps in the slice (run `grade-paths-1`); three RTL changes at the
top, each with the path that called for it, and the flow's repair at the
shorter period close it (TCP option normalizer: specification and plan,
section Speed grade). The outline, the pins and pin order, the SRAMs, the
spare cells, the scan ports, the latency of 16 cycles and the testbench are
those of release 1.2: 131.976 x 95.850 um for the slice and 568.026 x
252.180 um for the top. The boundary between them was set again for the
grade: the top now takes half the period on each side of a slice, and the
slice's hold budgets rose by 16 ps, each held in the top's layout flow
(specification, Boundary budgets). Every figure before and after is in run
record 2026-12-23-speed-grade.

Each figure below names its run. `slice-signoff-11`, `top-signoff-14`,
`slice-950-signoff-2` and `top-950-signoff-2` are the whole sign-off runs
with `--record` whose figures stand in [runs/signoff.csv](runs/signoff.csv);
all four ran on the layouts that commit `742d476` builds (`build-14-3`),
and each ended with **SIGNOFF PASS**, the goals included. The own checks
on these layouts (flat timing at both periods, scan shift, the four-state
reset check, the Vt census, the view check, the pin order, the chain
rules, the slice input budgets and the boundary shares, each with its bad
case) passed in runs `flat-timing-10` and `checks-14`. `make signoff` in a
clean checkout of `2af666c` (tag `v1.3.1`), which rebuilds both levels and
runs all of these with the release bars, built GDS byte-equal to
`build-14-3`'s and ended each of the four runs with **SIGNOFF PASS** with
the same figures, every own check and bad case passing (run
`make-signoff-7`, 119 minutes). Tag `v1.3` marks the first layouts' release
run (commit `6a2f626`, run `make-signoff-6`).

| Target | Limit | Slice `tcpnorm_slice` | Top `tcpnorm` | Run |
|---|---|---|---|---|
| Core clock at 850 MHz, 5% OCV, 35 ps uncertainty | 1.176 ns | setup +166.4 ps (SS), hold +2.3 ps (FF) | setup +179.3 ps (SS), hold +0.9 ps (FF); shift: setup +210.8 ps, hold +0.9 ps | `slice-signoff-11`, `top-signoff-14` |
| Core clock at 950 MHz, same corners | 1.052 ns | setup +42.4 ps (SS), hold +2.3 ps (FF) | setup +55.3 ps (SS), hold +0.9 ps (FF); shift: setup +86.8 ps, hold +0.9 ps | `slice-950-signoff-2`, `top-950-signoff-2` |
| Timing across both levels, flat | as above | | 850 MHz: register paths setup +165.2 ps (SS), hold +2.4 ps (FF); input paths +194.1 and +0.5 ps; outputs +241.9 ps. 950 MHz: register paths +41.2 ps, hold +2.4 ps; input paths +70.1 and +0.5 ps; outputs +117.9 ps; each against the top's own registers | `flat-timing-10` |
| Throughput | at least 850 and 950 Mheaders/s | 850.3 and 950.6 Mheaders/s (bench workload) | 850.3 and 950.6 Mheaders/s | the four runs |
| Latency, the same for every header | at most 18 cycles | 16, min 16, max 16 | 16, min 16, max 16 | the four runs |
| Cells | about 224,000 placed | 27,343 placed, 28,120 final | block: 245,797 placed, 254,166 final | `costs-after-2` |
| Outline | 2.2:1 within 3% | 131.976 x 95.850 um, 12,649.9 um2 (goal 12,650), 347 rows kept | 568.026 x 252.180 um, 2.252:1, 143,244.8 um2 (goal 143,250) | `slice-signoff-11`, `top-signoff-14` |
| Partition utilization at start | 54% | 54.57% with the spare cells (54.13% without) | | `build-14-3` |
| Spare cells | 1 to 2% of placed cells | 400 in 20 islands | 400 in 20 islands | `build-14-3` |
| Channels between partitions | at most 12 um | | 10.0 um | `top-signoff-14` |
| Scan chains | at most 2,500 flops | 4 chains, ordered along the tree | 4 core chains and one ring chain; all 37 of the block shift | `checks-14` (final netlists) |
| SLVT instances | none | none in netlist or GDS | none in netlist or GDS | `checks-14` (own census) |
| Static IR drop, share of the level | 0.8% slice, 2.2% top | 0.33% VDD, 0.37% VSS at 850 MHz; 0.37% VDD, 0.41% VSS at 950 MHz | 1.73% VDD, 1.84% VSS at 850 MHz; 1.93% VDD, 2.05% VSS, with each slice at 63.93 mW at 950 MHz | the four runs |
| Static IR drop, both levels | 3% per rail | | 2.06% VDD, 2.21% VSS at 850 MHz; 2.30% VDD, 2.46% VSS at 950 MHz | the four runs |
| Power (TT, bench workload) | | 57.341 mW at 850 MHz, 63.934 mW at 950 MHz | 479.57 mW at 850 MHz, 534.54 mW at 950 MHz | the four runs |
| Core clock skew across both levels, SS | at most 60 ps | 14.0 ps (sign-off) | 42.8 ps over 73,267 flip-flops at 850 MHz and the same 42.8 ps at 950 MHz (own flat check at SS; 52.6 ps at FF) | `slice-signoff-11`, `flat-timing-10` |
| Mutants, coverage | 85% and 70% caught, 90% | 100% and 100%, lines 100%, branches 98.8% | 96.7% and 95% (one survivor each, see the open list), lines 100%, branches 99.4% | `slice-signoff-11`, `top-signoff-14` |
| Slice input hold budgets at the top | each bus at or after its budget | | least 5.3 ps after (`scan_in`, 22.3 ps against 17 ps) | `slice-input-budgets-14` |
| Top's setup shares at the slice boundary | half the period, 526 ps at 950 MHz | | inputs 426.1 ps, outputs 449.8 ps | `boundary-paths-3` |
| Metal-only ECO rehearsal | base layers unchanged, sign-off passes at both grades | SIGNOFF PASS at 850 MHz (+164.4 ps, hold +2.4 ps) and at 950 MHz (+40.4 ps, hold +2.4 ps); 39 spare gates and 5 spare flip-flops | SIGNOFF PASS at 850 MHz (+179.3 ps, hold +0.9 ps) and at 950 MHz (+55.3 ps, hold +0.9 ps) | `eco-rehearsal-5`, `eco-rehearsal-6`, `eco-rehearsal-7` |

What the grade costs the 850 MHz part (run record 2026-12-23-speed-grade,
section Costs after): against release 1.2 at 1.176 ns, the block's cell
area falls by 0.5% (219.8 um2), its leakage by 0.1% and its logic power by
1.3%, so none rises by 10%. The top's own cells grow by 9.8% in count and
6.8% in area: 1,877 more hold buffers, most of them moved out of the slices
by the higher hold budgets, and the repair at 1.052 ns on the top's late
classes. Its LVT cells grow by 31% (2,261 to 2,959), none of them a hold
buffer; by the class of each cell's worst path (run `lvt-trace-1`), T0 to
T1 gains 198, the header outputs 194, the configuration and counters 190,
the header inputs 126, the slice pin classes 72 and the ring crossings 48,
while R1 to R2 loses 118 (run record, LVT cells by path class). The
slice's LVT cells fall from 1,891 to 1,331.
The block has 6,583 hold buffers (9,890 in release 1.2): 531 a slice and 2,335 at the top, 1,922 of them on slice
inputs.

Release 1.3 against release 1.2 (runs `costs-before-1` and
`costs-after-2`, each level's power from its whole runs):

| Figure | Slice, 1.2 | Slice, 1.3 | Top, 1.2 | Top, 1.3 |
|---|---|---|---|---|
| Cells at placement, final | 27,163, 28,791 | 27,343, 28,120 | 25,405, 26,588 | 27,053, 29,206 |
| Cell area, um2 | 4,787.5 | 4,725.4 | 4,056.5 | 4,333.5 |
| LVT cells, area um2 | 1,891, 214.4 | 1,331, 135.0 | 2,261, 232.4 | 2,959, 291.3 |
| Hold buffers | 1,179 | 531 | 458 | 2,335 |
| Leakage at TT, mW | 1.037 | 1.036 | 0.007 | 0.007 |
| Clock power at TT, mW, 1.176 ns | 1.225 | 1.166 | 2.754 | 2.748 |
| Logic power at TT, mW, 1.176 ns | 3.788 | 3.692 | 20.739 | 20.842 |
| Logic power at TT, mW, 1.052 ns | 4.155 | 4.050 | 22.938 | 23.063 |

Earlier releases of the eight-slice part, for comparison:

| Figure | Release 1.3 (layouts of commit `742d476`, tag `v1.3.1` on `2af666c`; runs `slice-signoff-11`, `top-signoff-14`, `slice-950-signoff-2`, `top-950-signoff-2`, `flat-timing-10`, `make-signoff-7`) | Release 1.3, first layouts (commit `78fabbf`, tag `v1.3` on `6a2f626`; runs `slice-signoff-10`, `top-signoff-13`, `slice-950-signoff-1`, `top-950-signoff-1`, `make-signoff-6`) | Release 1.2 (commit `29bf246`, tag `v1.2` on `35d0fe3`; runs `slice-signoff-9`, `top-signoff-12`, `flat-timing-9`, `make-signoff-5`) | Release 1.1 (commit `5f3dbaf`; runs `slice-signoff-5`, `top-signoff-6`, `flat-timing-5`, `make-signoff-3`) | Release 1.0 (commit `c497952`; runs `slice-signoff-4`, `top-signoff-5`, `flat-timing-4`, `make-signoff-2`) |
|---|---|---|---|---|---|
| Core clock, slice | setup +166.4 ps, hold +2.3 ps; at 1.052 ns +42.4 ps | setup +168.1 ps, hold +3.6 ps; at 1.052 ns +44.1 ps | setup +109.6 ps, hold +4.5 ps | setup +59.9 ps, hold +3.5 ps | setup +74.1 ps, hold +0.6 ps |
| Core clock, top | setup +179.3 ps, hold +0.9 ps; shift setup +210.8 ps; at 1.052 ns +55.3 ps | setup +186.4 ps, hold +7.7 ps; shift setup +250.6 ps; at 1.052 ns +62.4 ps | setup +50.8 ps, hold +8.4 ps; shift setup +181.7 ps | setup +45.1 ps, hold +2.7 ps; shift setup +99.4 ps | setup +38.0 ps, hold +5.2 ps; shift setup +162.0 ps |
| At 1.052 ns | signed off (above); boundary shares 50%, top's paths 426.1 and 449.8 ps (`boundary-paths-3`) | signed off (above); boundary shares 40%, top's paths 476.2 and 489.4 ps (`boundary-paths-1`) | slice -20.8 ps, top -82.9 ps (`grade-paths-1`, flow parasitics) | slice -71.6 ps, top -88.4 ps (`grade-paths-4`) | |
| Flat timing | register paths +165.2 and +41.2 ps, hold +2.4 ps; spread 42.8 ps | register paths +164.3 and +40.3 ps, hold +3.6 ps; spread 55.0 ps | setup +51.4 ps, hold +4.5 ps on register paths; spread 49.7 ps | setup +44.9 ps, hold +3.5 ps on register paths; spread 45.2 ps | setup +37.9 ps, hold +0.6 ps, register paths only; spread 42.3 ps |
| Cells, placed and final | block 245,797 and 254,166 | block 244,897 and 257,559 | block 242,709 and 256,916 | block 243,037 and 266,811 | block 238,375 and 265,488 |
| Hold buffers | 531 a slice, 2,335 at the top; block 6,583 | 1,199 a slice, 733 at the top; block 10,325 | 1,179 a slice, 458 at the top; block 9,890 | 2,309 a slice, 1,302 at the top; block 19,774 | 2,819 a slice, 1,195 at the top; block 23,747 |
| IR drop | slice 0.33% and 0.37%, top 1.73% and 1.84% (1.052 ns: 0.37%, 0.41% and 1.93%, 2.05%) | slice 0.33% and 0.37%, top 1.73% and 1.84% (1.052 ns: 0.41% and 2.05%) | slice 0.33% and 0.37%, top 1.73% and 1.84% | the same | the same |
| Power | 57.3 mW and 479.6 mW (1.052 ns: 63.9 mW and 534.5 mW) | 57.4 mW and 480.1 mW (1.052 ns: 64.1 mW and 535.1 mW) | 57.4 mW and 480.2 mW | 57.5 mW and 480.6 mW | 57.5 mW and 480.6 mW |

Notes on the figures:

- Against the requirements' "about 224,000 placed cells", the block has
  245,797 cells at placement (10% over) and 254,166 at the final stage (13%
  over), 880 of them spare and tie cells. The clock trees, timing repair and
  6,583 hold buffers (531 a slice, 2,335 at the top) make most of the
  difference (run `costs-after-2`). The locked limits set 52,000 cells
  for a slice and 32,000 for a top, in both parts, as ceilings twice each
  level's estimate on purpose, since synthesis settings alone move a count
  by half (specification, section Six-slice part).
- The sign-off counts the SRAM power twice over: each SRAM's own Liberty
  view gives 4.71 mW on the workload at TT, and the sign-off adds the stated
  2 mW for each macro on top, so a slice counts 53.6 mW for its eight SRAMs,
  not 16 mW. Power and the drop figures are therefore above what 2 mW a
  macro would give. The SRAM view is also typical only.
- A slice counts at the power of its own workload, a header in every cycle,
  which is eight times its mean share of the block's traffic.
- The drops of the two levels add, so the requirement of 3% per rail is
  shared as 0.8% inside a slice and 2.2% at the top. At 850 MHz the chip
  has 0.94% (VDD) and 0.79% (VSS) left of the 3%; at 950 MHz 0.70% and 0.54%.
- The SRAMs count at 2 mW each at 1.176 ns and at 2.24 mW at 1.052 ns, and
  the bench's throughput and the power run take their period from each
  grade's design description (`designs/tcpnorm_950.json` and the slice's).
- The sign-off takes a slice's core as its rows, which stop under the SRAM
  row, so it reports a core 57.78 um tall. The floorplan's core is
  129.816 x 93.690 um. At the top it counts the rows of the band alone as
  the core.
- Flat timing judges the top's port paths against the mean clock of the
  top's own registers, the set that the top's sign-off uses (run record
  2026-12-23-release-1.1).
- The README of release 1.1 put the SRAM clock of word 1 of bank 0 73 ps
  ahead of the registers and the spread with the SRAM clocks at 125.7 ps
  (against 74.1 ps, which was in fact release 1.0's slice setup slack). The
  census of release 1.1's layouts measures 90.2 ps and 102.6 ps
  (`release-figures-1`).
- A clock gate's latched enable held at 1 lets the gated registers load in
  every cycle, and every output is still zero without a valid, so no port
  can tell. The bench checks every clock gate's output against its enables,
  and that check stops the run on this fault (`make clock-gate-check-bad`).
  The sign-off's mutant runs do not see it, because they read the RTL
  flattened into one module with the testbench's checkers unbound.

## What is closed and what is open

Closed in release 1.4: the six-slice part's RTL wrappers, configurations,
constraints and both levels from RTL to routed layouts, GDS and whole
sign-off runs in both modes with SIGNOFF PASS, the goals included, with
its own checks and their bad cases, the survivor bench on its top, and its
hand-off. CI covers both parts: `.ci/run` in a clean checkout with an empty HOME passed 36 of 36 steps in 50 minutes (run `ci-dry-run-12`, on `b05a467`; later commits change documents and records only).

Closed: the specification and interface description, the reference model
and self-checking testbench, the RTL of both levels (changed in release 1.3
at three places of the top, each with the path that called for it),
constraints of both modes at both levels and both grades, and both levels
from RTL to a routed database, GDS and a whole sign-off run at each grade
in both modes with SIGNOFF PASS. The layout flow holds every slice input at
or after its hold budget and the top's paths to and from every slice
within the top's setup share, and the final layouts meet both. Both
levels hold spare cells, and the flow's metal-only ECO stage puts a change
of function into the routed slice on them (both variants pass both levels' sign-off at both grades with the base layers unchanged; `make eco-rehearsal` end to end in a clean checkout, run `eco-rehearsal-7`). The own checks
run on the final netlists: scan shift through all 37 chains, the
four-state reset check, the Vt census of netlists and GDS, flat timing
across both levels at SS and FF at both periods with the port paths, the
slice input budgets, the boundary shares, the check of each level's timing
views against its layout, and the chain rules on the ordered chains. The
survivor bench catches the two mutants of the top that the locked bench
misses.

Open or not checked:

- Hold at FF is thin on both levels: +0.9 ps at the top on a header input
  register (`hdr_in_data[463]` into `u_ingress.input_data[463]`, where the
  layout flow read +6.7 ps or more, the gap being the sign-off's extraction)
  and +2.3 ps in the slice on a scan input of a slice register, at both
  grades. Flat timing gives +0.5 ps and +2.4 ps on the same paths.
- Two mutants of the top survive the locked bench: a slice clock gate's
  latched enable held at 1, and CNT_NOCTX's `low_full` inverted in its
  count branch (mutants 11 and 95 of `top-signoff-14`). The sign-off's mutant runs
  use the locked bench alone, so this does not change their count. The
  project's survivor bench (`make survivor-tests`) fails on each of them:
  its checker bound to every slice judges every gated clock against the
  slice's own valids at every edge, and it reads every counter back after
  known counts from reset, across the carry and across the wrap (`make
  survivor-tests-bad`).
- The key reaches the offsets one cycle later than before (interface
  description, Requests that meet). No port can time it, since the key
  comes through the ring's handshake.
- The ring clock's tree has 10 levels, and its cause was not traced
  (release 1.2's record). The ring runs at 125 MHz at both grades, and its
  paths pass.
- The SRAM clock pins' edge is judged by no check beyond the electrical
  limit, and the SRAM's view is typical only.
- The variant top has no `[frozen]` table, since its layout is the
  released DEF itself.
- The drop analysis counts each slice at a header in every cycle with its
  current at the middle of its supply pins, and the sign-off's DRC runs on
  a sample of windows.
- Six-slice part: `make signoff` from a clean checkout, which now rebuilds
  both parts and runs the six whole runs with `--release` and every own
  check of both, has not been run. The six-slice runs `slice6-signoff-2`
  and `top6-signoff-2` ran with `--record` and again with `--release`
  (`slice6-release-1`, `top6-release-1`), the own checks in `checks6-1`
  and `flat6-1`, and the eight-slice part's GDS was rebuilt byte-equal
  (`e8-verify-2`), each as its own make call in this checkout.
- Six-slice part: the metal-only ECO stage is not rehearsed on it in this
  release, and it has no 950 MHz grade.
- Six-slice part: hold is thin in the slice, +0.7 ps at SS and +2.6 ps at
  FF on header data inputs (`hdr_in_data[418]`, `hdr_in_data[9]`) into
  `header_s0`, against the slice's 17 ps budget; flat hold across both
  levels is +4.2 ps on register paths and +5.0 ps on the top's header
  inputs at FF (`flat6-1`).
- Six-slice part: the slice input budgets and setup shares were checked on
  the final layouts, and the flow logged them after the clock tree, but
  `make slice-input-budgets6` and `make boundary-paths6` were not run on
  the clock-tree database. On the final layouts the budget check reads the
  earliest `hdr_in_data` arrival 4.5 ps later than flat timing (28.8 ps
  against 24.3 ps after the slice's mean clock), within the 8 ps margin.
- Six-slice part: three mutants survive the locked bench: one write-data bit
  of one SRAM of slice 5 held at 0 and the configuration acknowledge reset
  to 1 at the top, and the s9 state gate's enable without its pass term in
  the slice. The survivor bench catches each (`make survivor-tests-bad`);
  the acknowledge fault is invisible at the ports.
- Six-slice part: the slice's track use in the SRAM channels and under the
  SRAMs at global route, and cell counts by RTL unit, were not measured.
- The eight-slice top's constraints keep the register clock figures of its
  released layouts (release 1.2's slice, 122.5 and 228.8 ps at FF and SS)
  and its 27 ps register span, where its slice in use measures 120.7 and
  227.4 ps, so that those layouts stay byte-equal; the six-slice top takes
  its slice's own measurement.

## Hand-off

`make handoff` writes, for `tcpnorm` and `tcpnorm_slice` and for the
six-slice part's `tcpnorm6` and `tcpnorm6_slice` (at 850 MHz only), into
`build/handoff/LEVEL/`: the GDS (the top's with the slices' layouts merged
in), the LEF abstract, Liberty at SS, TT and FF, the final netlist, SPEF of
each corner, the constraints of `func` and `shift`, the Vt census of the
final netlist and GDS, the list of spare cells with their functions and
places (`LEVEL_spares.csv`, 400 spare and 40 tie cells each), and for the
top the pin order as built (committed as
[doc/pin_order.rst](doc/pin_order.rst) and
[doc/pin_order6.rst](doc/pin_order6.rst)). The Vt census finds no SLVT
instance: the slice's GDS has 124,051 RVT and 3,577 LVT instances (7,303.7
and 197.0 um2, taps and fill included) and the top's 674,880 RVT and 48,578
LVT (22,799.5 and 1,606.6 um2), besides the macros (run `make-handoff-5`).
The GDS leaves the 64 `fakeregfile_128x64` cells empty, because the kit has
no layout for them. [doc/integration.rst](doc/integration.rst) gives the
chip team what it needs to place and connect a copy, and how a late fix
goes onto the spare cells.

## Using the repository

You need the machine's EDA tools and the sign-off command `signoff`, which
judges every level and is a required tool. The tools that the flow calls by
name, their versions and the step each runs are in [tools/](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: static sign-off of all four levels of both parts (lock, design, bench, coverage, mutants), both slices through global placement with the eight-slice slice's equivalence proof, the early sign-off of all four levels, the floorplan checks of both parts, the own checks on the placed slice and on their bad cases, and the survivor bench with its bad cases. The goals, which now include each level's die area, need a routed layout and are judged by the whole sign-off runs only |
| `make slice`, `make top` | each level through global placement; `make slice6`, `make top6` for the six-slice part |
| `make slice-final`, then `make tcpnorm_slice-register-clock`, then `make top-final` | each level routed, with its GDS (and the slice's abstract and timing views), each step in a make call of its own |
| `make tcpnorm6_slice-gds tcpnorm6_slice-views`, then `make tcpnorm6_slice-register-clock`, then `make top6-final tcpnorm6-views` | the six-slice part routed, each step in a make call of its own; `make tcpnorm6_slice-signoff` and `make tcpnorm6-signoff` its whole runs |
| `make checks6`, `make flat-timing6`, `make slice-input-budgets6`, `make boundary-paths6`, `make check-floorplan6` | the six-slice part's own checks, each with a `-bad` case |
| `make tcpnorm_slice-signoff`, `make tcpnorm-signoff` | each level's whole sign-off run at 850 MHz; `make tcpnorm_slice_950-signoff`, `make tcpnorm_950-signoff` at 950 MHz (the slice's run first) |
| `make signoff` | both levels rebuilt to GDS, the four whole sign-off runs (both levels at both grades) with the release bars, then the own checks on the final netlists and on their bad cases, flat timing at both periods among them (long, outside CI). `GRADE_RELEASE=no` runs the 950 MHz grade without the release bars |
| `make signoff-record` | the four whole sign-off runs with `--record`, which renew `runs/signoff.csv` (the sign-off takes `--record` only without `--release`) |
| `make grade-paths GRADE_FROM=DIR GRADE_PERIOD=PS` | a build folder's final layouts timed by path class at a given period, each level and flat: the classes' slack, the ten worst paths, and the header port paths split into parts |
| `make slice-input-budgets`, `make boundary-paths` | every slice input's earliest arrival at FF on the final top against its hold budget, and the top's paths to and from the slices at SS against the top's setup shares (each with a `-bad` case that must fail) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, Vt census, spare cell lists, pin order) in `build/handoff/` |
| `make eco-rehearsal` | the metal-only ECO rehearsal: the patched bench on the released and the changed RTL, the ECO stage on the routed slice, and both levels' sign-off of the variant at both grades (long, outside CI) |
| `make view-check` | each level's Liberty timed against its routed netlist and SPEF at SS and FF |
| `make hold-census`, `make cell-counts` | the hold buffers of both final databases by path class, and the cells of both levels |
| `make clock-census`, `make release-figures`, `make sram-clock-slew` | the clock trees and arrivals of both sign-off layouts, the census tables of a release, and the edge at the slice's SRAM clock pins |
| `make check-scan-order` | the chain rules on the chains as the clock tree ordered them, against the placed chains |
| `bash tests/bench/run.sh` | every testbench run, including the six-slice build (`--four-state` adds the four-state and random-start runs) |
| `make survivor-tests`, `make survivor-tests-bad` | the top's bench of every slice clock gate and of every counter's carry and wrap, and the same bench failing on a copy of the RTL with an open stage 1 gate and on one with an inverted counter carry |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset, Vt census, flat timing), and each of them failing on its bad case |
| `make top-picture`, `make slice-picture` | the layout pictures |

Documents: the specification and plan ([doc/plan.rst](doc/plan.rst)), the
interface ([doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)). Run records are in
[runs/](runs/).
