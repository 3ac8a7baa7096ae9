# TCP option normalizer

The TCP option normalizer of a carrier-grade firewall ASIC checks and
rewrites one TCP header per core cycle in a 400G pipe. It finds the timestamp
and window-scale options, checks each segment against its connection's
stored state (PAWS and scaled window bounds), adds the connection's
timestamp offset, patches the checksum incrementally and returns the header
with an 8-bit verdict, 16 cycles after it entered. The block is a dispatch
top `tcpnorm` with eight copies of a hardened slice `tcpnorm_slice`, each
owning 256 contexts in eight `fakeregfile_128x64` register files, on ASAP7
with RVT and LVT cells only, at 850 MHz and in a 950 MHz grade. The block
is also built with six slices for 1,536 contexts, as the top `tcpnorm6`
with six `tcpnorm6_slice` blocks, at 850 MHz.

![Routed top: eight slices in two rows around the band, supply nets hidden](doc/images/tcpnorm.png)

The picture is the routed top without its supply nets (`make top-picture`):
the top row of slices placed R0, the band with the top's cells, and the
bottom row placed MX under the header wires, which cross it on M7 from the
pins on the bottom edge. The routed slice is in
[doc/images/tcpnorm_slice.png](doc/images/tcpnorm_slice.png) and the placed
top in [doc/images/tcpnorm_place.png](doc/images/tcpnorm_place.png).

## Release 1.6: no ring access launched in a ring reset

Release 1.6 mends one defect of release 1.5 in the top's ring node, in both
parts. An own frame whose command beat the node sampled on the first
`clk_ring` edge of a ring reset, or on the first edge after a short reset
pulse, was launched on the next edge with whatever lay on `ring_in_data` as
its data, and so was a frame whose data beat fell in the reset. No access
is now launched while the ring reset synchronizer's output is low, from the
fall of `rst_ring_n` until the second edge after its rise (specification,
section Ring reset; interface description, section Requests that meet).
The top smoke bench's test of own writes caught by a ring reset fails on
release 1.5 and passes now, for both slice counts, and `make
repair-tests-bad` takes the repair out again and requires the bench to
fail. The slices do not change.

Both tops were laid out again (`build-16-1`) on the slices of release 1.5,
and the six whole sign-off runs were made again with `--release`, each
ending with **SIGNOFF PASS**, the goals included: `slice-signoff-13`,
`top-signoff-18`, `slice-950-signoff-4` and `top-950-signoff-4` for the
eight-slice part at 850 and 950 MHz, and `slice6-signoff-4` and
`top6-signoff-4` for the six-slice part. The slices' runs were needed
again because a top's level check takes its slice's run only when that run
is newer than the RTL, and their figures equal release 1.5's. The tops'
figures stand in [runs/signoff.csv](runs/signoff.csv), recorded on the same
layouts with `--only` (run `record-16-1`). The cause, the test
and the runs are in run record 2026-12-25-ring-reset-launch. Release 1.6
is the commit that carries this README, with tag `v1.6`.

## Release 1.5: segment rules and ring node repaired

Release 1.5 mended six defects of release 1.4 in both parts, each at its
cause. In the slice, the lower window bound lies one maximum window below
the acknowledged edge (`ACK - 1 - (65535 << s)`), so a retransmission of
acknowledged data after a lost ACK reaches the receiver; a zero window
leaves room for a one-octet probe; and a context with no accepted segment
for 400 idle epochs of 2^42 `clk_core` cycles (about 24 days at 850 MHz)
has its TS.Recent values invalidated, as PAWS requires (specification,
sections Context state and Segment rules). In the top's ring node, a
frame's answer comes from its own access, since no access is launched
while the last launched frame is still on its way; a ring reset does not
drop an open request, which the core may already have taken, and only a
core reset does; and a ring reset lets a frame whose command beat has left
finish (specification, section Ring node; interface description, sections
Requests that meet and Reset behaviour). The causes, tests and runs are in
run record 2026-12-25-repairs, and the design review lists them as R1 to
R6. The slices of release 1.5 (`build-15-1` and `build-15-2`, commit
`a32fece`) are the released slices. The metal-only ECO rehearsal belongs to
release 1.4's layouts and runs at its commit `e0fc91d`.

## The six-slice part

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
step, figure and fix is in run record 2026-12-24-six-slice, those of
release 1.5 in run record 2026-12-25-repairs and those of release 1.6 in
run record 2026-12-25-ring-reset-launch.

`slice6-signoff-4` and `top6-signoff-4` are the part's whole sign-off
runs with the release bars, on the slice of `build-15-2` and the top of
`build-16-1`, each with **SIGNOFF PASS**, the goals included, and the own
checks on these layouts passed in `checks-16` and `flat6-3`, each with its
bad case.

| Target | Limit | Slice `tcpnorm6_slice` | Top `tcpnorm6` | Run |
|---|---|---|---|---|
| Core clock at 850 MHz, 5% OCV, 35 ps uncertainty | 1.176 ns | setup +148.5 ps (SS), hold +3.8 ps (FF), +22.6 ps at SS | setup +173.8 ps (SS), hold +4.6 ps (FF); shift: setup +185.6 ps, hold +4.6 ps | `slice6-signoff-4`, `top6-signoff-4` |
| Timing across both levels, flat | as above | | register paths setup +141.3 ps (SS), hold +3.8 ps (FF); input paths +179.5 and +4.2 ps; outputs +222.0 ps; against the top's own registers | `flat6-3` |
| Throughput | at least 850 Mheaders/s | 850.3 Mheaders/s (bench workload) | 850.3 Mheaders/s, a header in every cycle over contexts of all six slices | both runs |
| Latency, the same for every header | at most 18 cycles | 16, min 16, max 16 | 16, min 16, max 16 | both runs |
| Cells | | 29,178 placed, 29,642 final | block: 197,480 placed, 201,348 final | `costs-16` |
| Outline | 2.2:1 within 3% | 154.494 x 82.350 um, 12,722.6 um2 (goal 12,800), 297 rows kept | 493.614 x 225.180 um, 2.192:1, 111,152 um2 (goal 112,000) | both runs |
| Partition utilization at start | 54% | 55.00% with the spare cells (54.56% without); rows 61.07% | | `build-15-2` |
| Spare cells | 1 to 2% of placed cells | 400 in 20 islands | 400 in 20 islands | `build-15-2`, `build-16-1` |
| Channels between partitions | at most 12 um | | 10.0 um | `top6-signoff-4` |
| Scan chains | at most 2,500 flops | 4 chains of 2,128 | 3 core chains of 1,248, one of 1,247 and one ring chain of 368; all 29 of the block shift | `checks-16` |
| SLVT instances | none | none in netlist or GDS | none in netlist or GDS | `checks-16` |
| Static IR drop, share of the level | 0.8% slice, 2.2% top | 0.36% VDD, 0.36% VSS | 2.01% VDD, 2.04% VSS, with each slice at 57.70 mW | both runs |
| Static IR drop, both levels | 3% per rail | | 2.37% VDD, 2.41% VSS | both runs |
| Power (TT, bench workload) | | 57.70 mW | 363.96 mW (the six slices 346.21 mW, the top's own cells 17.75 mW) | both runs |
| Core clock skew across both levels, SS | at most 60 ps | | 51.3 ps over 56,069 flip-flops (own flat check at SS) | `flat6-3` |
| Mutants, coverage | 85% and 70% caught, 90% | 96.7% and 100% (one survivor), lines 99.2%, branches 97.7% | 93.3% and 95% (survivors 7, 19 and 98, see the open list), lines 99.5%, branches 98.8% | both runs |
| Slice input hold budgets at the top | each bus at or after its budget | | least 5.3 ps after (`hdr_in_data` of slice 5, 22.3 ps against 17 ps); 15.4 ps after the clock tree (`boundary-cts-2`) | `checks-16` |
| Top's setup shares at the slice boundary | half the period, 588 ps | | inputs 402.5 ps, outputs 452.1 ps; after the clock tree 392.0 and 431.4 ps (`boundary-cts-2`) | `checks-16` |

The 950 MHz grade is not offered for the six-slice part, and its metal-only
ECO stage was not rehearsed (open list). Its costs against the eight-slice
part, each from the runs of release 1.6 (run record
2026-12-25-ring-reset-launch, section Costs):

| Figure | Slice, 8 | Slice, 6 | Top, 8 | Top, 6 | Block, 8 | Block, 6 |
|---|---|---|---|---|---|---|
| Cells at placement, final | 28,012, 28,934 | 29,178, 29,642 | 26,744, 29,219 | 22,412, 23,496 | 250,840, 260,691 | 197,480, 201,348 |
| Cell area, um2 | 4,799.1 | 4,871.4 | 4,302.2 | 3,531.7 | 42,695.0 | 32,760.1 |
| SRAMs | 8 | 8 | | | 64 | 48 |
| LVT cells | 1,920 | 1,130 | 4,295 | 3,042 | 19,655 | 9,822 |
| Hold buffers (slice inputs, top inputs, slice outputs, scan) | 568 (505, 0, 0, 63) | 957 (880, 0, 0, 77) | 1,940 (330, 465, 1,038, 107) | 370 (6, 268, 31, 61) | 6,484 | 6,112 |
| Power at TT, mW | 57.428 | 57.701 | 480.597 | 363.958 | | |
| of it leakage, clock | 1.037, 1.189 | 1.036, 1.209 | 0.008, 2.918 | 0.007, 2.344 | | |
| IR drop VDD, VSS | 0.33%, 0.37% | 0.36%, 0.36% | 1.73%, 1.84% | 2.01%, 2.04% | 2.06%, 2.21% | 2.37%, 2.41% |
| Die area, um2 | 12,649.9 | 12,722.6 | 143,244.8 | 111,152 | | |
| Slices' share of the top's die | | | 70.6% | 68.7% | | |

The eight-slice figures come from `costs-16`, `slice-signoff-13` and
`top-signoff-18`, the six-slice ones from `costs-16`, `slice6-signoff-4`
and `top6-signoff-4`. The six-slice block has 23% fewer cells at the final
stage and 23% less cell area than the eight-slice block. Its slice has more
slice-input hold buffers than the eight-slice slice (880 against 505), and
its top fewer on the slice inputs (6 against 330); the cause of either
difference was not traced. The eight-slice top's 1,038 hold buffers on
slice outputs come from its clock tree, which clocks the slices about 6 ps
ahead of the top's registers at FF (run record 2026-12-25-ring-reset-launch,
section Layouts).

## Targets and results

The eight-slice part has two speed grades on one layout of each level, as
one mask set serves two bins: the mission's configurations sign it off with
`clk_core` at 1.176 ns and the grade's (`tcpnorm_slice_950`, `tcpnorm_950`)
at 1.052 ns, at the same corners, OCV and uncertainty, the header ports
keeping their absolute 470 ps and 530 ps budgets and each SRAM counted at
2.24 mW. The layout flow times the core clock at 1.052 ns from synthesis on
(TCP option normalizer: specification and plan, section Speed grade). The
outline is 131.976 x 95.850 um for the slice and 568.026 x 252.180 um for
the top. The top takes half the period on each side of a slice, and the
slice's hold budgets are held in the top's layout flow (specification,
Boundary budgets).

Each figure below names its run. `slice-signoff-13`, `top-signoff-18`,
`slice-950-signoff-4` and `top-950-signoff-4` are the whole sign-off runs
with `--release` on the slice of `build-15-1` and the top of `build-16-1`,
each ended with **SIGNOFF PASS**, the goals included, and their figures
stand in [runs/signoff.csv](runs/signoff.csv) (runs `record-15-2` for the
slice and `record-16-1` for the top). The own checks on these layouts (flat
timing at both periods, scan shift, the four-state reset check, the Vt
census, the view check, the pin order, the chain rules, the slice input
budgets and the boundary shares, each with its bad case) passed in runs
`flat-timing-12` and `checks-16`.

| Target | Limit | Slice `tcpnorm_slice` | Top `tcpnorm` | Run |
|---|---|---|---|---|
| Core clock at 850 MHz, 5% OCV, 35 ps uncertainty | 1.176 ns | setup +157.4 ps (SS), hold +2.5 ps (FF) | setup +170.1 ps (SS), hold +3.0 ps (FF); shift: setup +188.7 ps, hold +3.0 ps | `slice-signoff-13`, `top-signoff-18` |
| Core clock at 950 MHz, same corners | 1.052 ns | setup +33.4 ps (SS), hold +2.5 ps (FF) | setup +46.1 ps (SS), hold +3.0 ps (FF); shift: setup +64.7 ps, hold +3.0 ps | `slice-950-signoff-4`, `top-950-signoff-4` |
| Timing across both levels, flat | as above | | 850 MHz: register paths setup +145.0 ps (SS), hold +4.1 ps (FF); input paths +168.2 and +1.8 ps; outputs +217.2 ps. 950 MHz: register paths +21.0 ps, hold +4.1 ps; input paths +44.2 and +1.8 ps; outputs +93.2 ps; each against the top's own registers | `flat-timing-12` |
| Throughput | at least 850 and 950 Mheaders/s | 850.3 and 950.6 Mheaders/s (bench workload) | 850.3 and 950.6 Mheaders/s | the four runs |
| Latency, the same for every header | at most 18 cycles | 16, min 16, max 16 | 16, min 16, max 16 | the four runs |
| Cells | about 224,000 placed | 28,012 placed, 28,934 final | block: 250,840 placed, 260,691 final | `costs-16` |
| Outline | 2.2:1 within 3% | 131.976 x 95.850 um, 12,649.9 um2 (goal 12,650), 347 rows kept | 568.026 x 252.180 um, 2.252:1, 143,244.8 um2 (goal 143,250) | `slice-signoff-13`, `top-signoff-18` |
| Partition utilization at start | 54% | 55.24% with the spare cells (54.80% without) | | `build-15-1` |
| Spare cells | 1 to 2% of placed cells | 400 in 20 islands | 400 in 20 islands | `build-15-1`, `build-16-1` |
| Channels between partitions | at most 12 um | | 10.0 um | `top-signoff-18` |
| Scan chains | at most 2,500 flops | 4 chains of 2,128, ordered along the tree | 3 core chains of 1,526, one of 1,523 and one ring chain of 368; all 37 of the block shift | `checks-16` (final netlists) |
| SLVT instances | none | none in netlist or GDS | none in netlist or GDS | `checks-16` (own census) |
| Static IR drop, share of the level | 0.8% slice, 2.2% top | 0.33% VDD, 0.37% VSS at 850 MHz; 0.37% VDD, 0.41% VSS at 950 MHz | 1.73% VDD, 1.84% VSS at 850 MHz; 1.93% VDD, 2.05% VSS, with each slice at 64.03 mW at 950 MHz | the four runs |
| Static IR drop, both levels | 3% per rail | | 2.06% VDD, 2.21% VSS at 850 MHz; 2.30% VDD, 2.46% VSS at 950 MHz | the four runs |
| Power (TT, bench workload) | | 57.428 mW at 850 MHz, 64.030 mW at 950 MHz | 480.60 mW at 850 MHz, 535.67 mW at 950 MHz | the four runs |
| Core clock skew across both levels, SS | at most 60 ps | 19.7 ps (sign-off) | 51.6 ps over 74,203 flip-flops at both periods (own flat check at SS; 61.6 ps at FF, where no limit applies) | `slice-signoff-13`, `flat-timing-12` |
| Mutants, coverage | 85% and 70% caught, 90% | 100% and 100%, lines 99.2%, branches 97.7% | 93.3% and 95% (survivors 11, 13 and 95, see the open list), lines 99.5%, branches 98.8% | `slice-signoff-13`, `top-signoff-18` |
| Slice input hold budgets at the top | each bus at or after its budget | | least 1.6 ps after (`hdr_in_data` of slice 7, 18.6 ps against 17 ps); 15.5 ps after the clock tree (`boundary-cts-2`) | `checks-16` |
| Top's setup shares at the slice boundary | half the period, 526 ps at 950 MHz | | inputs 382.2 ps, outputs 375.4 ps; after the clock tree 368.5 and 375.6 ps (`boundary-cts-2`) | `checks-16` |
| Metal-only ECO rehearsal | base layers unchanged, sign-off passes at both grades | release 1.4's layouts: SIGNOFF PASS at 850 MHz (+164.4 ps, hold +2.4 ps) and at 950 MHz (+40.4 ps, hold +2.4 ps); 39 spare gates and 5 spare flip-flops | release 1.4's layouts: SIGNOFF PASS at 850 MHz (+179.3 ps, hold +0.9 ps) and at 950 MHz (+55.3 ps, hold +0.9 ps) | `eco-rehearsal-5`, `eco-rehearsal-6`, `eco-rehearsal-7` (at commit `e0fc91d`) |

What the grade cost the 850 MHz part in release 1.3 (run record 2026-12-23-speed-grade,
section Costs after): against release 1.2 at 1.176 ns, the block's cell
area fell by 0.5% (219.8 um2), its leakage by 0.1% and its logic power by
1.3%, so none rose by 10%. The top's own cells grew by 9.8% in count and
6.8% in area: 1,877 more hold buffers, most of them moved out of the slices
by the higher hold budgets, and the repair at 1.052 ns on the top's late
classes. Its LVT cells grew by 31% (2,261 to 2,959), none of them a hold
buffer; by the class of each cell's worst path (run `lvt-trace-1`), T0 to
T1 gained 198, the header outputs 194, the configuration and counters 190,
the header inputs 126, the slice pin classes 72 and the ring crossings 48,
while R1 to R2 lost 118 (run record, LVT cells by path class). The
slice's LVT cells fell from 1,891 to 1,331. The block had 6,583 hold
buffers (9,890 in release 1.2): 531 a slice and 2,335 at the top, 1,922 of
them on slice inputs.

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

| Figure | Release 1.5 (commit `a028a9e`, tag `v1.5`; slice of `build-15-1`, top of `build-15-4`; runs `slice-signoff-12`, `top-signoff-16`, `slice-950-signoff-3`, `top-950-signoff-3`, `flat-timing-11`, `checks-15`, `costs-15`) | Releases 1.3 and 1.4 (layouts of commit `742d476`, tag `v1.3.1` on `2af666c`, which release 1.4 at `e0fc91d` rebuilt byte-equal, run `e8-verify-2`; runs `slice-signoff-11`, `top-signoff-14`, `slice-950-signoff-2`, `top-950-signoff-2`, `flat-timing-10`, `make-signoff-7`) | Release 1.3, first layouts (commit `78fabbf`, tag `v1.3` on `6a2f626`; runs `slice-signoff-10`, `top-signoff-13`, `slice-950-signoff-1`, `top-950-signoff-1`, `make-signoff-6`) | Release 1.2 (commit `29bf246`, tag `v1.2` on `35d0fe3`; runs `slice-signoff-9`, `top-signoff-12`, `flat-timing-9`, `make-signoff-5`) | Release 1.1 (commit `5f3dbaf`; runs `slice-signoff-5`, `top-signoff-6`, `flat-timing-5`, `make-signoff-3`) | Release 1.0 (commit `c497952`; runs `slice-signoff-4`, `top-signoff-5`, `flat-timing-4`, `make-signoff-2`) |
|---|---|---|---|---|---|---|
| Core clock, slice | setup +157.4 ps, hold +2.5 ps; at 1.052 ns +33.4 ps | setup +166.4 ps, hold +2.3 ps; at 1.052 ns +42.4 ps | setup +168.1 ps, hold +3.6 ps; at 1.052 ns +44.1 ps | setup +109.6 ps, hold +4.5 ps | setup +59.9 ps, hold +3.5 ps | setup +74.1 ps, hold +0.6 ps |
| Core clock, top | setup +136.9 ps, hold +7.6 ps; shift setup +187.3 ps; at 1.052 ns +12.9 ps | setup +179.3 ps, hold +0.9 ps; shift setup +210.8 ps; at 1.052 ns +55.3 ps | setup +186.4 ps, hold +7.7 ps; shift setup +250.6 ps; at 1.052 ns +62.4 ps | setup +50.8 ps, hold +8.4 ps; shift setup +181.7 ps | setup +45.1 ps, hold +2.7 ps; shift setup +99.4 ps | setup +38.0 ps, hold +5.2 ps; shift setup +162.0 ps |
| At 1.052 ns | signed off (above); boundary shares 50%, top's paths 377.7 and 427.5 ps | signed off (above); boundary shares 50%, top's paths 426.1 and 449.8 ps (`boundary-paths-3`) | signed off (above); boundary shares 40%, top's paths 476.2 and 489.4 ps (`boundary-paths-1`) | slice -20.8 ps, top -82.9 ps (`grade-paths-1`, flow parasitics) | slice -71.6 ps, top -88.4 ps (`grade-paths-4`) | |
| Flat timing | register paths +145.0 and +21.0 ps, hold +4.1 ps; spread 39.4 ps | register paths +165.2 and +41.2 ps, hold +2.4 ps; spread 42.8 ps | register paths +164.3 and +40.3 ps, hold +3.6 ps; spread 55.0 ps | setup +51.4 ps, hold +4.5 ps on register paths; spread 49.7 ps | setup +44.9 ps, hold +3.5 ps on register paths; spread 45.2 ps | setup +37.9 ps, hold +0.6 ps, register paths only; spread 42.3 ps |
| Cells, placed and final | block 250,825 and 258,943 | block 245,797 and 254,166 | block 244,897 and 257,559 | block 242,709 and 256,916 | block 243,037 and 266,811 | block 238,375 and 265,488 |
| Hold buffers | 568 a slice, 676 at the top; block 5,220 | 531 a slice, 2,335 at the top; block 6,583 | 1,199 a slice, 733 at the top; block 10,325 | 1,179 a slice, 458 at the top; block 9,890 | 2,309 a slice, 1,302 at the top; block 19,774 | 2,819 a slice, 1,195 at the top; block 23,747 |
| IR drop | slice 0.33% and 0.37%, top 1.73% and 1.84% (1.052 ns: 0.37%, 0.41% and 1.93%, 2.05%) | slice 0.33% and 0.37%, top 1.73% and 1.84% (1.052 ns: 0.37%, 0.41% and 1.93%, 2.05%) | slice 0.33% and 0.37%, top 1.73% and 1.84% (1.052 ns: 0.41% and 2.05%) | slice 0.33% and 0.37%, top 1.73% and 1.84% | the same | the same |
| Power | 57.4 mW and 480.0 mW (1.052 ns: 64.0 mW and 535.0 mW) | 57.3 mW and 479.6 mW (1.052 ns: 63.9 mW and 534.5 mW) | 57.4 mW and 480.1 mW (1.052 ns: 64.1 mW and 535.1 mW) | 57.4 mW and 480.2 mW | 57.5 mW and 480.6 mW | 57.5 mW and 480.6 mW |

Notes on the figures:

- Against the requirements' "about 224,000 placed cells", the block has
  250,840 cells at placement (12% over) and 260,691 at the final stage (16%
  over), 880 of them spare and tie cells. The clock trees, timing repair and
  6,484 hold buffers (568 a slice, 1,940 at the top) make most of the
  difference (run `costs-16`). The locked limits set 52,000 cells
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

Closed in release 1.6: no ring access is launched in a ring reset, with a
test that fails on release 1.5 and a bad case in `make repair-tests-bad`;
both tops laid out again, and the six whole sign-off runs made again with
the release bars, each with SIGNOFF PASS, the goals included, since the
tops' level check takes the slices' runs only when they are newer than the
RTL. The slice input budgets and boundary shares were checked after the
clock tree and on the final layouts of both parts. `.ci/run` in a clean
checkout with an empty HOME passed 34 of 34 steps in 51 minutes (run
`ci-dry-run-16`, on `0d46485`; later commits change documents, records and
pictures only). `make signoff` ran as one command in a clean checkout of
`ae72e43` with an empty build folder (run `make-signoff-8`, 107 minutes):
every layout of both parts came out byte-equal to the ones above, all six
whole runs ended with SIGNOFF PASS with the release bars and figures equal
to their records, and all 46 steps passed, every own check and bad case
among them.

Closed in release 1.5: the six defects of release 1.4 (design review, R1
to R6), each mended at its cause with a test that fails on release 1.4,
and each put back in turn by `make repair-tests-bad`.

Closed: the specification and interface description, the reference model
and self-checking testbench, the RTL of both levels, constraints of both
modes at both levels, both grades and both parts, and every level from RTL
to a routed database, GDS and a whole sign-off run with SIGNOFF PASS. The
layout flow holds every slice input at or after its hold budget and the
top's paths to and from every slice within the top's setup share, and the
final layouts meet both. Both levels hold spare cells, and the flow's
metal-only ECO stage puts a change of function into the routed slice on
them (rehearsed on release 1.4's layouts, whose variants passed both
levels' sign-off at both grades with the base layers unchanged, run
`eco-rehearsal-7`). The own checks run on the final netlists: scan shift
through every chain, the four-state reset check, the Vt census of netlists
and GDS, flat timing across both levels at SS and FF with the port paths,
the slice input budgets, the boundary shares, the check of each level's
timing views against its layout, and the chain rules on the ordered chains.
The survivor bench catches the mutants of both parts that the locked bench
misses.

Open or not checked:

- Hold at FF is thin: +2.5 ps in the eight-slice slice on a header data input (`hdr_in_data[478]` into `header_s0`) and +3.8 ps in the six-slice slice on a scan input, against +3.0 ps (eight slices, `hdr_in_data[450]` into `u_ingress.input_data`) and +4.6 ps (six) at the tops. Flat timing gives +4.1 ps on register paths and +1.8 ps on the eight-slice top's header inputs at FF (`flat-timing-12`), and the eight-slice top's earliest slice input lies 1.6 ps after its budget (`checks-16`).
- Mutants that survive the locked bench: in the eight-slice top, a slice clock gate's latched enable held at 1 (mutant 11), the ring-domain core reset synchronizer's output held at 1 (13) and CNT_NOCTX's `low_full` inverted in its count branch (95) of `top-signoff-18`; in the six-slice part, the s9 state gate's enable without its pass term in the slice (6 of `slice6-signoff-4`), and one SRAM write-data bit of slice 5 held at 0, the configuration acknowledge reset to 1 and the ring node's beat parity held at 0 at the top (7, 19 and 98 of `top6-signoff-4`). The sign-off's mutant runs use the locked bench alone, so this does not change their count. The survivor bench (`make survivor-tests`)
  fails on each but the last, as `make survivor-tests-bad` shows, and the
  top smoke bench fails on the last (`make repair-tests-bad`).
- The metal-only ECO stage was rehearsed on release 1.4's layouts only
  (`make eco-rehearsal` at commit `e0fc91d`), and not on the six-slice part.
  The six-slice part has no 950 MHz grade.
- The idle epoch wraps after 5.4 years at 850 MHz (4.8 years at 950 MHz),
  and a context left alone for longer can be taken for recent again. At
  950 MHz a context becomes idle after 21.4 days, before the RFC's 24.
- The key reaches the offsets one cycle later than before (interface
  description, Requests that meet). No port can time it, since the key
  comes through the ring's handshake.
- The ring clock's tree has 10 levels, and its cause was not traced
  (release 1.2's record). The ring runs at 125 MHz at both grades, and its
  paths pass.
- The SRAM clock pins' edge is judged by no check beyond the electrical
  limit, and the SRAM's view is typical only.
- The drop analysis counts each slice at a header in every cycle with its
  current at the middle of its supply pins, and the sign-off's DRC runs on
  a sample of windows.
- The six-slice slice takes 880 hold buffers on its inputs against the
  eight-slice slice's 505, and its top 6 on slice inputs against 330; the
  cause was not traced. The eight-slice top takes 1,940 hold buffers
  against release 1.5's 676, 1,038 of them on slice outputs, since its
  clock tree clocks the slices ahead of the top's registers at FF; why the
  same tree stage placed release 1.5's slices later was not traced. The
  flat clock spread at FF is 61.6 ps in the eight-slice part, where the
  60 ps limit is judged at SS only. The slice's track use in the SRAM channels and
  under the SRAMs, and cell counts by RTL unit, were not measured.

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
instance: the slice's GDS has 120,784 RVT and 5,195 LVT instances (7,225.7
and 275.1 um2, taps and fill included) and the top's 660,410 RVT and 64,517
LVT (22,301.3 and 2,104.8 um2), besides the macros; the six-slice slice's
116,839 and 2,964, and its top's 588,369 and 44,469 (run `make-handoff-7`).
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
| `make ci` | the test command: static sign-off of all four levels of both parts (lock, design, bench, coverage, mutants), both slices through global placement with the eight-slice slice's equivalence proof, the early sign-off of all four levels, the floorplan checks of both parts, the own checks on the placed slice and on their bad cases, the survivor bench with its bad cases, the top smoke and slice benches, and the bad cases of the repairs of releases 1.5 and 1.6. The goals, which now include each level's die area, need a routed layout and are judged by the whole sign-off runs only |
| `make slice`, `make top` | each level through global placement; `make slice6`, `make top6` for the six-slice part |
| `make slice-final`, then `make tcpnorm_slice-register-clock`, then `make top-final` | each level routed, with its GDS (and the slice's abstract and timing views), each step in a make call of its own |
| `make tcpnorm6_slice-gds tcpnorm6_slice-views`, then `make tcpnorm6_slice-register-clock`, then `make top6-final tcpnorm6-views` | the six-slice part routed, each step in a make call of its own; `make tcpnorm6_slice-signoff` and `make tcpnorm6-signoff` its whole runs |
| `make checks6`, `make flat-timing6`, `make slice-input-budgets6`, `make boundary-paths6`, `make check-floorplan6` | the six-slice part's own checks, each with a `-bad` case |
| `make tcpnorm_slice-signoff`, `make tcpnorm-signoff` | each level's whole sign-off run at 850 MHz; `make tcpnorm_slice_950-signoff`, `make tcpnorm_950-signoff` at 950 MHz (the slice's run first) |
| `make signoff` | both parts rebuilt to GDS, the six whole sign-off runs (the eight-slice part's levels at both grades, the six-slice part's at 850 MHz) with the release bars, then the own checks on the final netlists and on their bad cases, flat timing among them (long, outside CI). `GRADE_RELEASE=no` runs the 950 MHz grade without the release bars |
| `make signoff-record` | the six whole sign-off runs with `--record`, which renew `runs/signoff.csv` (the sign-off takes `--record` only without `--release`) |
| `make grade-paths GRADE_FROM=DIR GRADE_PERIOD=PS` | a build folder's final layouts timed by path class at a given period, each level and flat: the classes' slack, the ten worst paths, and the header port paths split into parts |
| `make slice-input-budgets`, `make boundary-paths` | every slice input's earliest arrival at FF on the final top against its hold budget, and the top's paths to and from the slices at SS against the top's setup shares (each with a `-bad` case that must fail); `make boundary-checks-cts` runs both checks of both parts on the tops' databases after the clock tree, with placement parasitics |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, Vt census, spare cell lists, pin order) in `build/handoff/` |
| `make eco-rehearsal` | the metal-only ECO rehearsal of release 1.4: the patched bench on the released and the changed RTL, the ECO stage on the routed slice, and both levels' sign-off of the variant at both grades (long, outside CI). Its patches and layouts are release 1.4's: run it in a checkout of commit `e0fc91d` |
| `make view-check` | each level's Liberty timed against its routed netlist and SPEF at SS and FF |
| `make hold-census`, `make cell-counts` | the hold buffers of both final databases by path class, and the cells of both levels |
| `make clock-census`, `make release-figures`, `make sram-clock-slew` | the clock trees and arrivals of both sign-off layouts, the census tables of a release, and the edge at the slice's SRAM clock pins |
| `make check-scan-order` | the chain rules on the chains as the clock tree ordered them, against the placed chains |
| `bash tests/bench/run.sh` | every testbench run, including the six-slice build (`--four-state` adds the four-state and random-start runs) |
| `make survivor-tests`, `make survivor-tests-bad` | the tops' bench of every slice clock gate, every counter's carry and wrap, the SRAM writes, the ring handshake and the ring-domain core reset, and the same bench failing on a copy of the RTL with each survivor put in |
| `make top-smoke`, `make slice-bench`, `make repair-tests-bad` | the top smoke bench (the top with stand-in slices, both slice counts, the ring node's resets and spacing) and the slice unit bench (random traffic, directed cases and the idle run), and each repair of releases 1.5 and 1.6 put back in a copy of the RTL, which its bench must fail |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset, Vt census, flat timing), and each of them failing on its bad case |
| `make top-picture`, `make slice-picture` | the layout pictures |

Documents: the specification and plan ([doc/plan.rst](doc/plan.rst)), the
interface ([doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)). Run records are in
[runs/](runs/).
