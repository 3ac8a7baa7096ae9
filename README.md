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

Release 1.1 adds spare cells to both levels, a scripted metal-only ECO
stage with its rehearsal on the slice, and the fixes of the review of
release 1.0 (design review, findings R1 to R4). The RTL and the outline are
those of release 1.0: 131.976 x 95.850 um for the slice and 568.026 x
252.180 um for the top (TCP option normalizer: specification and plan,
section RTL freeze).

Each figure below names its run. `slice-signoff-5` and `top-signoff-6` are
the whole sign-off runs whose figures stand in
[runs/signoff.csv](runs/signoff.csv), and `flat-timing-5` ran the project's
own checks on their netlists and parasitics; all three ran on the layouts
that commit `05095f7` builds. **Release 1.1.** A clean checkout of commit
`5f3dbaf` built both levels from the RTL into an empty build folder, each
layout equal to those of the recorded runs, and then ran `make signoff`:
both whole sign-off runs with the release bars ended with **SIGNOFF PASS**,
the goals included, every figure equal to its record, and every own check
and bad case passed (run `make-signoff-3`, run record
2026-12-23-release-1.1). Nothing stands open in a pending list.

| Target | Limit | Slice `tcpnorm_slice` | Top `tcpnorm` | Run |
|---|---|---|---|---|
| Core clock, 5% OCV, 35 ps uncertainty | 1.176 ns | setup +59.9 ps (SS), hold +3.5 ps (FF) | setup +45.1 ps (SS), hold +2.7 ps (FF); shift: setup +99.4 ps, hold +2.7 ps | `slice-signoff-5`, `top-signoff-6` |
| Timing across both levels, flat | as above | | register paths: setup +44.9 ps (SS), hold +3.5 ps (FF); input paths: +153.4 and +2.7 ps; output paths: +144.1 and +45.6 ps, each against the top's own registers | `flat-timing-5` |
| Throughput | at least 850 Mheaders/s | 850.3 Mheaders/s (bench workload) | 850.3 Mheaders/s | `slice-signoff-5`, `top-signoff-6` |
| Latency, the same for every header | at most 18 cycles | 16, min 16, max 16 | 16, min 16, max 16 | `slice-signoff-5`, `top-signoff-6` |
| Cells | about 224,000 placed | 27,106 placed, 29,850 final | block: 243,037 placed, 266,811 final | `cell-counts-2` |
| Outline | 2.2:1 within 3% | 131.976 x 95.850 um, 12,649.9 um2 (goal 12,650) | 568.026 x 252.180 um, 2.252:1, 143,244.8 um2 (goal 143,250) | `slice-signoff-5`, `top-signoff-6` |
| Partition utilization at start | 54% | 54.33% with the spare cells (53.90% without); 54.6% in the floorplan check | | `slice-route-6`, `ci` |
| Spare cells | 1 to 2% of placed cells | 400 in 20 islands, 1.5% | 400 in 20 islands, 1.5% | `slice-route-6`, `top-route-6` |
| Channels between partitions | at most 12 um | | 10.0 um | `top-signoff-6` |
| Band track use (M4 and M6) | at most 60% at any cut | | 57.2%, no overflow | `place-top-2` |
| Scan chains | at most 2,500 flops | 4 of 2,098 to 2,099 | 4 of 1,491 and one of 362; all 37 shift | `flat-timing-5` (own check, final netlists) |
| SLVT instances | none | none in netlist or GDS | none in netlist or GDS | `flat-timing-5` (own census) |
| Static IR drop, share of the level | 0.8% slice, 2.2% top | 0.33% VDD, 0.37% VSS | 1.73% VDD, 1.84% VSS, with each slice at 57.5 mW | `slice-signoff-5`, `top-signoff-6` |
| Static IR drop, both levels | 3% per rail | | 2.06% VDD, 2.21% VSS (slice plus top) | `slice-signoff-5`, `top-signoff-6` |
| Power (TT, bench workload) | | 57.5 mW, 53.6 mW of it the SRAMs | 480.6 mW, 20.9 mW of it the top's own cells | `slice-signoff-5`, `top-signoff-6` |
| Core clock skew across both levels, SS | at most 60 ps | 19.1 ps (sign-off) | 45.2 ps over 73,130 flip-flops (own flat check; 32.6 ps at FF; 125.7 ps at SS with the SRAM clocks, which lead on purpose, one of them by 73 ps) | `slice-signoff-5`, `flat-timing-5` |
| Mutants, coverage | 85% and 70% caught, 90% | 100% and 100%, lines 100%, branches 98.8% | 96.7% and 100%, lines 100%, branches 99.4% | `slice-signoff-5`, `top-signoff-6` |
| Metal-only ECO rehearsal | base layers unchanged, sign-off passes | PAWS strike on 32 spare gates and 5 spare flip-flops, 91 nets rerouted, M1 to M6 and V1 to V5 changed; SIGNOFF PASS with `frozen` and `equiv`; setup +59.9 ps, hold +3.5 ps | the released layout file with the variant slice's GDS merged in; SIGNOFF PASS (no `[frozen]` table: the sign-off refuses a start that is the final layout itself) | `tcpnorm_slice_eco-signoff-1`, `tcpnorm_eco-signoff-1`, `eco-rehearsal-1` |

Cells of each level, standard cells without taps and fill (`make
cell-counts`, run `cell-counts-2`), the spare and tie cells included:

| Level | At synthesis | At placement | Final | Taps | Fill |
|---|---|---|---|---|---|
| `tcpnorm_slice` | 24,116 | 27,106 | 29,850 | 972 | 95,310 |
| `tcpnorm` (its own cells) | 17,444 | 26,189 | 28,011 | 2,128 | 698,624 |
| block (eight slices and the top) | 210,372 | 243,037 | 266,811 | 9,904 | |

Release 1.0, for comparison (commit `c497952`, runs `slice-signoff-4`,
`top-signoff-5`, `flat-timing-4` and `make-signoff-2`):

| Figure | Slice | Top |
|---|---|---|
| Core clock | setup +74.1 ps, hold +0.6 ps | setup +38.0 ps, hold +5.2 ps; shift setup +162.0 ps |
| Flat timing | | setup +37.9 ps, hold +0.6 ps, register paths only; spread 42.3 ps |
| Cells, placed and final | 26,639 and 29,829 | block 238,375 and 265,488 |
| Hold buffers | 2,819 a slice, 1,131 of them on inputs | 1,195; block 23,747 |
| IR drop | 0.33% VDD, 0.37% VSS | 1.73% VDD, 1.84% VSS |
| Power | 57.5 mW | 480.6 mW |

Notes on the figures:

- Against the requirements' "about 224,000 placed cells", the block has
  243,037 cells at placement (8% over) and 266,811 at the final stage (19%
  over), 880 of them spare and tie cells. The clock trees, timing repair and
  19,774 hold buffers (2,309 a slice, 1,302 at the top) make most of the
  difference (run record 2026-12-23-release-1.1). The locked limits set
  52,000 cells for the slice and 32,000 for the top as ceilings, twice each
  level's estimate.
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
  row, so it reports a core 58.05 um tall. The floorplan's core is
  129.816 x 93.690 um. At the top it counts the rows of the band alone as
  the core.
- Flat timing judges the top's port paths against the mean clock of the
  top's own registers, the set that the top's sign-off uses. Output paths
  read about 60 ps stricter there than at the top's sign-off (run record
  2026-12-23-release-1.1).
- The one surviving mutant of the top's run holds a clock gate's latched
  enable at 1. The gated registers then load in every cycle, and every output
  is still zero without a valid, so no port can tell. The bench checks every
  clock gate's output against its enables, and that check stops the run on
  this fault (`make clock-gate-check-bad`). The sign-off's mutant runs do not
  see it, because they read the RTL flattened into one module with the
  testbench's checkers unbound.

## What is closed and what is open

Closed: the specification and interface description, the reference model
and self-checking testbench, the full RTL of both levels (frozen),
constraints of both modes at both levels, and both levels from RTL to a
routed database, GDS and a whole sign-off run in both modes with SIGNOFF
PASS. Both levels hold spare cells, and the flow's metal-only ECO stage put
a change of function into the routed slice on them, which both levels'
sign-off passed with the base layers unchanged; `make eco-rehearsal` on the
clean checkout of release 1.1 repeated it in 49 minutes (run
`eco-rehearsal-1`, run record 2026-12-23-eco-rehearsal). The slice's inputs are budgeted bus by bus from
the top's measured arrivals, which took 640 hold buffers out of each slice.
The own checks run on the final netlists: scan shift through all 37 chains,
the four-state reset check, the Vt census of netlists and GDS, flat timing
across both levels at SS and FF with the port paths, and the check of each
level's timing views against its layout.

Open or not checked:

- Hold at FF is thin at both levels: +3.5 ps in the slice (a 5 ps repair
  margin, R1) and +2.7 ps at the top, on a band input. `hdr_in_valid`
  arrives at the slices 39.1 ps after their mean clock against a budget of
  39 ps; between releases 1.0 and 1.1 the slice input arrivals moved by up
  to 14.8 ps, twice the 7 ps margin that the budgets keep. Flat hold across
  both levels passes at +2.7 ps.
- The scan hops keep 1,332 hold buffers in each slice and 923 at the top. A
  chain order that follows the clock tree's leaves was not tried.
- The slice's tree feeds one SRAM clock (word 1 of bank 0) from the root
  net, 73 ps ahead of the registers' mean instead of the 50 ps aimed at,
  because no leaf within reach came nearer the aim. Its paths pass at
  sign-off; the spread with the SRAM clocks rose from 74.1 to 125.7 ps at
  SS, which no check judges.
- The rehearsal changed all eleven masks of the slice's own layers: the ECO
  stage reroutes each net that it taps in full, and the STRIKE bit's SRAM
  nets leave the macro row on M5 and M6. No change that leaves the upper
  layers as released was tried.
- The variant top has no `[frozen]` table. Its layout is the released DEF
  itself, and the sign-off refuses a start that is the final layout
  ("frozen.start is the final layout itself"), so the top's base layers are
  the released ones by construction rather than by a check.
- The ECO stage finds equal nets by random simulation; the sign-off's
  equivalence check is what proves a patch, and it caught one wrong match
  in the rehearsal before the patterns were widened.
- The drop analysis counts each slice at a header in every cycle, and takes
  its current into the middle of each of its supply pins; no analysis spread
  a slice's current over its area.
- The DRC deck of the sign-off runs on a sample of windows; markers of
  rules that stock blocks also break are not judged.
- The sign-off's mutant runs cannot see the clock gate mutant (see above);
  the bench check that catches it runs outside the sign-off.

## Hand-off

`make handoff` writes, for `tcpnorm` and for `tcpnorm_slice`, into
`build/handoff/LEVEL/`: the GDS (the top's with the slices' layouts merged
in), the LEF abstract, Liberty at SS, TT and FF, the final netlist, SPEF of
each corner, the constraints of `func` and `shift`, the Vt census of the
final netlist and GDS, the list of spare cells with their functions and
places (`LEVEL_spares.csv`, 400 spare and 40 tie cells each), and for the
top the pin order as built (committed as
[doc/pin_order.rst](doc/pin_order.rst)). The Vt census finds no SLVT
instance: the slice's GDS has 123,575 RVT and 2,557 LVT instances (7,378.7
and 157.2 um2, taps and fill included) and the top's 692,539 RVT and 36,224
LVT (23,228.4 and 1,177.7 um2), besides the macros (run `make-handoff-2`).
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
| `make ci` | the test command: static sign-off of both levels (lock, design, bench, coverage, mutants), the slice through global placement with its equivalence proof, the early sign-off of both levels, the floorplan checks, and the own checks on the placed slice and on their bad cases. The goals, which now include each level's die area, need a routed layout and are judged by the whole sign-off runs only |
| `make slice`, `make top` | each level through global placement |
| `make slice-final`, `make top-final` | each level routed, with its GDS (and the slice's abstract and timing views) |
| `make tcpnorm_slice-signoff`, `make tcpnorm-signoff` | each level's whole sign-off run |
| `make signoff` | both levels rebuilt to GDS, both whole sign-off runs with the release bars, then the own checks on the final netlists and on their bad cases (long, outside CI) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty and SPEF of each corner, netlist, SDC of each mode, Vt census, spare cell lists, pin order) in `build/handoff/` |
| `make eco-rehearsal` | the metal-only ECO rehearsal: the patched bench on the released and the changed RTL, the ECO stage on the routed slice, and both levels' sign-off of the variant (long, outside CI) |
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
