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

![Placed top: eight slices in two rows around the band](doc/images/tcpnorm_place.png)

The picture is the top after global placement (run `place-top-2`), made by
`make pictures`. The routed slice is in
[doc/images/tcpnorm_slice.png](doc/images/tcpnorm_slice.png) (`make slice-picture`).

## Targets and results

Figures name the run in [runs/runs.csv](runs/runs.csv) or the sign-off run
whose figures stand in [runs/signoff.csv](runs/signoff.csv). The slice
`tcpnorm_slice` ends its whole sign-off run with **SIGNOFF PASS**. The top
`tcpnorm` is **not signed off**: its committed flow ends at global
placement, and a first routed trial of it (clock tree, routing and a whole
sign-off run from scripts not yet committed) is the source of the top
figures marked "trial" below. The block as a whole is not signed off.

| Target | Limit | Slice, signed off (3fad028) | Top |
|---|---|---|---|
| Core clock at SS, 5% OCV, 35 ps uncertainty | 1.176 ns | setup slack +103 ps (SS), hold +6 ps (FF) | +51.3 ps at global placement (`place-top-2`); trial: -102 ps on one port path |
| Throughput | at least 850 Mheaders/s | 850.3 Mheaders/s (bench workload) | same bench |
| Latency, the same for every header | at most 18 cycles | 16, min 16, max 16 | same bench |
| Cells | about 224,000 | 24,110 a slice | 210,549 at synthesis (8 x 24,124 + 17,557), `synth-top-2` |
| Outline | 2.2:1 within 3% | 132.0 x 95.9 um | 568.0 x 252.2 um, 2.25:1 (`place-top-2`) |
| Partition utilization at start | 54% | 53.9% (`place-slice-2`) | |
| Channels between partitions | at most 12 um | | 10.0 um |
| Band track use (M4 and M6) | at most 60% at any cut | | 57.2%, no overflow (`place-top-2`) |
| Scan chains | at most 2,500 flops | 4 of 2,098 to 2,099 | 4 of 1,491 and one of 362 |
| SLVT instances | none | none (own census, placed netlist) | none (own census, placed netlist) |
| Static IR drop | 0.8% slice, 2.2% top | 0.37% | trial: 7.6% on VDD, 6.4% on VSS |
| Power | | 57.5 mW a slice, 53.6 mW of it in its SRAMs | |
| Mutants, coverage | 85% and 70% caught, 90% | 100% and 95% caught, lines 100%, branches 98.8% | 96.7% and 100% caught |

## What is closed and what is open

Closed: the specification and interface description, the reference model and
self-checking testbench with every run on every slice, the full RTL of both
levels, constraints of both modes at both levels, both levels through global
placement at full size (equivalence of the placed slice to its RTL in CI), and
the slice from RTL to GDS, abstract and timing views with a whole sign-off
run that passes.

Open at the top: the back-end scripts (clock tree, routing, GDS), then what
the routed trial failed: IR drop (7.6% on VDD against 2.2%), setup at
`hdr_in_valid` into the input clock gate (-102 ps), the slew of the scan
enable at 165 pins (350 ps against 320 ps), and the listing of unread
metadata inputs. After that: flat timing across the levels, the scan shift
on the final netlists, the RTL freeze and `make signoff`.

## Using the repository

You need the machine's EDA tools and the sign-off command `signoff`, which
judges every level and is a required tool. The tools that the flow calls by
name, their versions and the step each runs are in [tools/](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: static sign-off of both levels (lock, design, bench), the slice through global placement with its equivalence proof, the early sign-off of both levels and the floorplan checks |
| `make slice`, `make top` | each level through global placement |
| `make slice-final` | the slice routed, with its GDS, abstract and timing views |
| `make tcpnorm_slice-signoff` | the slice's whole sign-off run |
| `bash tests/bench/run.sh` | every testbench run, including the six-slice build (`--four-state` adds the four-state and random-start runs) |
| `make checks` | the project's own checks: scan shift, four-state reset, Vt census, flat timing |
| `make pictures` | the layout picture above |

Documents: the specification and plan ([doc/plan.rst](doc/plan.rst)), the
interface ([doc/interface.rst](doc/interface.rst)), the review table
([doc/design_review.rst](doc/design_review.rst)) and the integration notes
([doc/integration.rst](doc/integration.rst)). Run records are in
[runs/](runs/).
