# TCP option normalizer

The TCP option normalizer of a carrier-grade firewall ASIC checks and
rewrites one TCP header per core cycle in a 400G pipe. It finds the timestamp
and window-scale options, checks each segment against its connection's
stored state (PAWS and scaled window bounds), adds the connection's
timestamp offset, patches the checksum incrementally and returns the header
with an 8-bit verdict, 16 cycles after it entered. The block is a dispatch
top `tcpnorm` with eight copies of a hardened slice `tcpnorm_slice`, each
owning 256 contexts in eight `fakeregfile_128x64` register files, on ASAP7
with RVT and LVT cells only, at 850 MHz.

![Routed top: eight slices in two rows around the band, supply nets hidden](doc/images/tcpnorm.png)

The picture is the routed top without its supply nets (`make top-picture`):
the top row of slices placed R0, the band with the top's cells, and the
bottom row placed MX under the header wires, which cross it on M7 from the
pins on the bottom edge. The routed slice is in
[doc/images/tcpnorm_slice.png](doc/images/tcpnorm_slice.png) and the placed
top in [doc/images/tcpnorm_place.png](doc/images/tcpnorm_place.png).

## Targets and results

Figures come from the whole sign-off runs whose figures stand in
[runs/signoff.csv](runs/signoff.csv) (slice run `slice-signoff-4`, top run
`top-signoff-5`, both on commit `e7eb537`), or name a run in
[runs/runs.csv](runs/runs.csv). The RTL is frozen, and with it the outline:
131.976 x 95.850 um for the slice and 568.026 x 252.180 um for the top
(TCP option normalizer: specification and plan, section RTL freeze).

Both levels are routed, streamed to GDS and end their whole sign-off runs in
both modes with **SIGNOFF PASS**, the outline goals included, and the
project's own checks pass on the final netlists (run `flat-timing-4`).

**Release 1.0.** `make signoff` from a clean checkout of commit `c497952`
rebuilt both levels and ran both whole sign-off runs with the release bars,
which passed with every figure equal to its record, then every own check
and bad case, in 41.9 minutes (run `make-signoff-2`). `make handoff` on the
same checkout wrote the hand-off in 63 s (run `make-handoff-1`). Nothing
stands open in a pending list. The table, the pictures and the open list
below come from these runs (run record 2026-12-23-release).

| Target | Limit | Slice `tcpnorm_slice` | Top `tcpnorm` |
|---|---|---|---|
| Core clock, SS, 5% OCV, 35 ps uncertainty | 1.176 ns | setup +74.1 ps (SS), hold +0.6 ps (FF) | setup +38.0 ps (SS), hold +5.2 ps (FF); shift: setup +162.0 ps, hold +5.2 ps |
| Throughput | at least 850 Mheaders/s | 850.3 Mheaders/s (bench workload) | 850.3 Mheaders/s |
| Latency, the same for every header | at most 18 cycles | 16, min 16, max 16 | 16, min 16, max 16 |
| Cells | about 224,000 placed | see below | 265,488 standard cells for the block at the final stage |
| Outline | 2.2:1 within 3% | 131.976 x 95.850 um, 12,649.9 um2 (goal 12,650) | 568.026 x 252.180 um, 2.252:1, 143,244.8 um2 (goal 143,250) |
| Partition utilization at start | 54% | 53.9% | |
| Channels between partitions | at most 12 um | | 10.0 um |
| Band track use (M4 and M6) | at most 60% at any cut | | 57.2%, no overflow (`place-top-2`) |
| Scan chains | at most 2,500 flops | 4 of 2,098 to 2,099 | 4 of 1,491 and one of 362; all 37 shift (own check, final netlists) |
| SLVT instances | none | none in netlist or GDS (own census, final) | none in netlist or GDS (own census, final) |
| Static IR drop, share of the level | 0.8% slice, 2.2% top | 0.33% VDD, 0.37% VSS | 1.73% VDD, 1.84% VSS, with each slice at 57.5 mW |
| Static IR drop, both levels | 3% per rail | | 2.06% VDD, 2.21% VSS (slice plus top) |
| Power (TT, bench workload) | | 57.5 mW, 53.6 mW of it the SRAMs | 480.6 mW, 21.0 mW of it the top's own cells |
| Core clock skew across both levels, SS | at most 60 ps | 27.2 ps (sign-off) | 42.3 ps over 73,130 flip-flops, 17.7 ps inside the limit (own flat check; 35.7 ps at FF; 74.1 ps with the SRAM clocks, which lead on purpose) |
| Mutants, coverage | 85% and 70% caught, 90% | 100% and 100%, lines 100%, branches 98.8% | 96.7% and 100%, lines 100%, branches 99.4% |

Cells of each level, standard cells without taps and fill (`make
cell-counts`, runs `slice-route-5` and `top-route-5`):

| Level | At synthesis | At placement | Final | Taps | Fill |
|---|---|---|---|---|---|
| `tcpnorm_slice` | 24,116 | 26,639 | 29,829 | 972 | 96,144 |
| `tcpnorm` (its own cells) | 17,458 | 25,263 | 26,856 | 2,128 | 702,166 |
| block (eight slices and the top) | 210,386 | 238,375 | 265,488 | 9,904 | |

Notes on the figures:

- Against the requirements' "about 224,000 placed cells", the block has
  238,375 cells at placement (6% over) and 265,488 at the final stage (19%
  over). The clock trees, timing repair and 23,747 hold buffers (2,819 a
  slice, 1,195 at the top) make the difference (run record
  2026-12-22-hold-and-skew). The locked limits set 52,000 cells for the
  slice and 32,000 for the top as ceilings, twice each level's estimate.
- The sign-off counts the SRAM power twice over: each SRAM's own Liberty
  view gives 4.71 mW on the workload at TT, and the sign-off adds the stated
  2 mW for each macro on top, so a slice counts 53.6 mW for its eight SRAMs,
  not 16 mW. Power and the drop figures are therefore above what 2 mW a
  macro would give. The SRAM view is also typical only.
- A slice counts at the power of its own workload, a header in every cycle,
  which is eight times its mean share of the block's traffic.
- The drops of the two levels add, so the requirement of 3% per rail is
  shared as 0.8% inside a slice and 2.2% at the top. The chip has 0.94%
  (VDD) and 0.79% (VSS) left of the 3%.
- The sign-off takes a slice's core as its rows, which stop under the SRAM
  row, so it reports a core 58.05 um tall and 94.3% utilization. The
  floorplan's core is 129.816 x 93.690 um at 53.9% at the start. At the top
  it counts the rows of the band alone as the core (431% utilization).
- The one surviving mutant of the top's run holds a clock gate's latched
  enable at 1. The gated registers then load in every cycle, and every output
  is still zero without a valid, so no port can tell. The bench checks every
  clock gate's output against its enables, and that check stops the run on
  this fault (`make clock-gate-check-bad`). The sign-off's mutant runs do not
  see it, because they read the RTL flattened into one module with the
  testbench's checkers unbound.

## What is closed and what is open

Closed: the specification and interface description, the reference model and
self-checking testbench with every run on every slice, the full RTL of both
levels (frozen), constraints of both modes at both levels, and both levels
from RTL to a routed database, GDS and a whole sign-off run in both modes
with SIGNOFF PASS. Hold is repaired once: the hold buffers of the block fell
from 51,158 to 23,747 after a census by path class found the causes, and the
slice's inputs are budgeted from the top's measured arrivals (run record
2026-12-22-hold-and-skew). Each slice clock is balanced to the middle of the
top's registers by a cell chosen for it, and the skew across both levels is
42.3 ps against 60. The own checks run on the final netlists: scan shift
through all 37 chains, the four-state reset check, the Vt census of
netlists and GDS, flat timing across both levels at SS and FF, and the check
of each level's timing views against its layout.

Open or not checked:

- The slice's hold at the fast corner is +0.6 ps at sign-off and in flat
  timing, on an SRAM write data input whose view is typical only. A trial
  with a hold margin of 5 ps in the slice's ECO, in place of 2 ps, added 71
  hold buffers and left +5.1 ps at the final stage (against +2.7 ps); it was
  not taken through sign-off.
- The scan hops keep 857 hold buffers in each slice and 773 at the top. A
  chain order that follows the clock tree's leaves was not tried.
- The clock spread across the levels (42.3 ps) is now the width of the top's
  own registers (557.3 to 601.2 ps late arrivals at SS).
- The drop analysis counts each slice at a header in every cycle, and takes
  its current into the middle of each of its supply pins; no analysis spread
  a slice's current over its area.
- The DRC deck of the sign-off runs on a sample of windows (297 of 1,482 at
  the top, 36 of 140 at the slice); markers of rules that stock blocks also
  break are not judged.
- The sign-off's mutant runs cannot see the clock gate mutant (see above);
  the bench check that catches it runs outside the sign-off.

## Hand-off

`make handoff` writes, for `tcpnorm` and for `tcpnorm_slice`, into
`build/handoff/LEVEL/`: the GDS (the top's with the slices' layouts merged
in), the LEF abstract, Liberty at SS, TT and FF, the final netlist, SPEF of
each corner, the constraints of `func` and `shift`, the Vt census of the
final netlist and GDS, and for the top the pin order as built (committed as
[doc/pin_order.rst](doc/pin_order.rst)). The Vt census finds no SLVT
instance: the slice's GDS has 121,977 RVT and 4,968 LVT instances (7,260.0
and 275.8 um2, taps and fill included) and the top's 687,088 RVT and 44,062
LVT (22,932.9 and 1,473.2 um2), besides the macros. The GDS leaves the 64
`fakeregfile_128x64` cells empty, because the kit has no layout for them.
[doc/integration.rst](doc/integration.rst) gives the chip team what it
needs to place and connect a copy.

## Using the repository

You need the machine's EDA tools and the sign-off command `signoff`, which
judges every level and is a required tool. The tools that the flow calls by
name, their versions and the step each runs are in [tools/](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: static sign-off of both levels (lock, design, bench, coverage, mutants), the slice through global placement with its equivalence proof, the early sign-off of both levels, the floorplan checks, and the own checks on the placed slice and on their bad cases. The goals, which now include each level's die area, need a routed layout and are judged by the whole sign-off runs only |
| `make slice`, `make top` | each level through global placement |
| `make slice-final`, `make top-final` | each level routed, with its GDS (and the slice's abstract and timing views) |
| `make tcpnorm_slice-signoff`, `make tcpnorm-signoff` | each level's whole sign-off run |
| `make signoff` | both levels rebuilt to GDS, both whole sign-off runs with the release bars, then the own checks on the final netlists and on their bad cases (long, outside CI) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, Vt census, pin order) in `build/handoff/` |
| `make view-check` | each level's Liberty timed against its routed netlist and SPEF at SS and FF |
| `make hold-census`, `make cell-counts` | the hold buffers of both final databases by path class, and the cells of both levels |
| `bash tests/bench/run.sh` | every testbench run, including the six-slice build (`--four-state` adds the four-state and random-start runs) |
| `make checks`, `make checks-bad` | the project's own checks (scan shift, four-state reset, Vt census, flat timing), and each of them failing on its bad case |
| `make top-picture`, `make slice-picture` | the layout pictures |

Documents: the specification and plan ([doc/plan.rst](doc/plan.rst)), the
interface ([doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)). Run records are in
[runs/](runs/).
