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
[runs/signoff.csv](runs/signoff.csv), or name a run in
[runs/runs.csv](runs/runs.csv). The RTL is frozen, and with it the outline:
131.976 x 95.850 um for the slice and 568.026 x 252.180 um for the top
(doc/plan.rst, section RTL freeze).

Both levels are routed, streamed to GDS and end their whole sign-off runs in
both modes with **SIGNOFF PASS** (slice run `slice-signoff-3`, top run
`top-signoff-4`), and the project's own checks pass on the final netlists.
`make signoff` on a clean checkout rebuilt both levels and repeated all of it
with the same figures in 38.5 minutes (run `make-signoff-1`).

| Target | Limit | Slice `tcpnorm_slice` | Top `tcpnorm` |
|---|---|---|---|
| Core clock, SS, 5% OCV, 35 ps uncertainty | 1.176 ns | setup +103.0 ps (SS), hold +6.4 ps (FF) | setup +56.0 ps (SS), hold +12.3 ps (FF); shift: setup +135.3 ps, hold +12.3 ps |
| Throughput | at least 850 Mheaders/s | 850.3 Mheaders/s (bench workload) | 850.3 Mheaders/s |
| Latency, the same for every header | at most 18 cycles | 16, min 16, max 16 | 16, min 16, max 16 |
| Cells | about 224,000 | 24,116 at synthesis | 17,463 at synthesis; 210,391 for the block |
| Outline | 2.2:1 within 3% | 131.976 x 95.850 um | 568.026 x 252.180 um, 2.252:1 |
| Partition utilization at start | 54% | 53.9% | |
| Channels between partitions | at most 12 um | | 10.0 um |
| Band track use (M4 and M6) | at most 60% at any cut | | 57.2%, no overflow (`place-top-2`) |
| Scan chains | at most 2,500 flops | 4 of 2,098 to 2,099 | 4 of 1,491 and one of 362; all 37 shift (own check, final netlists) |
| SLVT instances | none | none in netlist or GDS (own census, final) | none in netlist or GDS (own census, final) |
| Static IR drop | 0.8% slice, 2.2% top | 0.37% | 1.73% VDD, 1.85% VSS, with each slice at 57.5 mW |
| Power (TT, bench workload) | | 57.5 mW, 53.6 mW of it the SRAMs | 481.7 mW, 21.5 mW of it the top's own cells |
| Core clock skew across both levels, SS | at most 60 ps | 27 ps (sign-off) | 58.6 ps over 73,130 flip-flops (own flat check; 85.3 ps with the SRAM clocks, which lead on purpose) |
| Mutants, coverage | 85% and 70% caught, 90% | 100% and 100%, lines 100%, branches 98.8% | 96.7% and 100%, lines 100%, branches 99.4% |

Notes on the figures:

- The sign-off takes a slice's core as its rows, which stop under the SRAM
  row, so it reports a core 58.05 um tall and 96.9% utilization. The
  floorplan's core is 129.816 x 93.690 um at 53.9% at the start.
- At the top the sign-off counts the rows of the band alone as the core, so
  its utilization figure (433%) sets the slices' area against the band.
- A slice counts at the power of its own workload, a header in every cycle,
  which is eight times its mean share of the block's traffic. The SRAM
  figures rest on the kit's typical-only SRAM view and the stated 2 mW each,
  so power and drop are estimates.
- The one surviving mutant of the top's run holds a clock gate's latched
  enable at 1. The gated registers then load in every cycle, and every output is
  still zero without a valid, so no port can tell; it changes power only.

## What is closed and what is open

Closed: the specification and interface description, the reference model and
self-checking testbench with every run on every slice, the full RTL of both
levels (frozen), constraints of both modes at both levels, and both levels
from RTL to a routed database, GDS and a whole sign-off run in both modes.
The slice ends with SIGNOFF PASS. The own checks run on the final netlists:
scan shift through all 4 slice chains and all 37 top chains, the four-state
reset check, the Vt census of netlists and GDS, and flat timing across both
levels at SS and FF (setup +55.5 ps at SS, hold +6.4 ps at FF).

Open or not checked:

- The skew across the levels meets its 60 ps with 1.4 ps to spare, and the
  slice clock pins are balanced by whole buffers of about 30 ps.
- The drop analysis counts each slice at a header in every cycle, and takes
  its current into the middle of each of its supply pins; no analysis spread
  a slice's current over its area.
- The SRAM figures rest on the kit's typical-only view (derated 10%) and the
  stated 2 mW each.
- The DRC deck of the sign-off runs on a sample of windows (297 of 1,482 at
  the top, 36 of 140 at the slice); markers of rules that stock blocks also
  break are not judged.
- The locked limits name 52,000 planned cells for the slice and 32,000 for the
  top, twice the 26,000 and 16,000 that the block's 224,000 cells come to;
  the sign-off bounds the netlist at 1.5 times that figure, so nothing fails
  under either.

## Using the repository

You need the machine's EDA tools and the sign-off command `signoff`, which
judges every level and is a required tool. The tools that the flow calls by
name, their versions and the step each runs are in [tools/](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: static sign-off of both levels (lock, design, bench, coverage, mutants, goals), the slice through global placement with its equivalence proof, the early sign-off of both levels, the floorplan checks, and the own checks on the placed slice and on their bad cases |
| `make slice`, `make top` | each level through global placement |
| `make slice-final`, `make top-final` | each level routed, with its GDS (and the slice's abstract and timing views) |
| `make tcpnorm_slice-signoff`, `make tcpnorm-signoff` | each level's whole sign-off run |
| `make signoff` | both levels rebuilt to GDS, both whole sign-off runs, then the own checks on the final netlists (long, outside CI) |
| `make handoff` | the hand-off views of both levels (GDS, LEF, Liberty of each corner, netlist, SPEF, SDC) in `build/handoff/` |
| `bash tests/bench/run.sh` | every testbench run, including the six-slice build (`--four-state` adds the four-state and random-start runs) |
| `make checks` | the project's own checks: scan shift, four-state reset, Vt census, flat timing |
| `make top-picture`, `make slice-picture` | the layout pictures |

Documents: the specification and plan ([doc/plan.rst](doc/plan.rst)), the
interface ([doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)). Run records are in
[runs/](runs/).
