run,date,commit,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,area um2,note
slice-cts-nearest-leaf,2026-12-22,uncommitted,tcpnorm_slice,cts,40.5,0,-150.6,,,6867,SRAM clocks on the nearest register leaf: SRAM clock arrives up to 470 ps against 216 to 262 ps at the registers; slow corner only
slice-cts-own-leaf,2026-12-22,uncommitted,tcpnorm_slice,cts,40.4,0,-57.6,,,6868,each SRAM on a leaf buffer of its own fed by arrival: SRAM clock 219 to 244 ps against a 242 ps register mean; hold at the slow corner
slice-repair,2026-12-22,uncommitted,tcpnorm_slice,repair,45.0,0,8.0,,,7255,hold repair at slow and fast: 4898 buffers for 1560 endpoints (579 input ports and 305 SRAM inputs among them); hold WNS at the fast corner
slice-grt,2026-12-22,uncommitted,tcpnorm_slice,grt,84.3,0,7.8,0,,7304,repair on global routes: 583 more hold buffers and 429 threshold swaps; no overflow
slice-route-tracks,2026-12-22,uncommitted,tcpnorm_slice,route,,,,0,51,7304,detailed route on tracks with timing: markers at the SRAM pin edges (24 after the router's clean-up)
slice-route-off-tracks,2026-12-22,uncommitted,tcpnorm_slice,route,,,,0,42,7304,wires off the tracks with timing: 42 markers (24 after clean-up)
slice-route-no-timing,2026-12-22,uncommitted,tcpnorm_slice,final,92.4,0,6.9,0,0,7304,wires off the tracks without timing: no marker; extracted slack at the final stage (setup slow; hold fast)
slice-signoff-1,2026-12-22,uncommitted,tcpnorm_slice,signoff,103.0,0,6.4,0,0,7304,whole sign-off: FAIL on structure (31 unread metadata inputs not listed) and record (no row yet); 26 checks pass; 57.5 mW; IR drop 0.37%
slice-signoff-2,2026-12-22,uncommitted,tcpnorm_slice,signoff,103.0,0,6.4,0,0,7304,whole sign-off with the unread metadata bits listed and --record: PASS; 27 checks pass
top-grt-xtalk,2026-12-22,c7ea70e,tcpnorm,grt,-191.0,-18938.6,1.4,,,105536,global route stopped on RSZ-0050: the repair put 24777 buffers against crosstalk into the band (19% to 78% full); setup missed at the split counter gates
top-route-1,2026-12-22,c7ea70e,tcpnorm,final,10.8,0,-7.4,0,0,105773,crosstalk buffering off; routed with no marker; two header inputs into T0 miss hold at the fast corner
top-route-2,2026-12-22,c7ea70e,tcpnorm,final,15.9,0,-8.1,0,0,105834,hold margin 15 ps at repair and global route; the same two inputs still miss
top-eco-1,2026-12-22,c7ea70e,tcpnorm,final,15.9,0,10.5,0,0,105840,hold ECO on the extracted wires: 151 nets routed again
top-ir-1,2026-12-22,c7ea70e,tcpnorm,signoff,,,,,,105840,power and ir only: 482 mW; drop 7.59% VDD and 6.39% VSS against 2.2% (M7 10.8 um; M8 and M9 1.6 um wide)
top-ir-2,2026-12-22,8668dc6,tcpnorm,signoff,,,,,,105856,power and ir only: M8 and M9 at 2 um; M9 in groups of three; M7 5.4 um: 2.38% and 2.24%
top-ir-3,2026-12-22,8668dc6,tcpnorm,signoff,,,,,,105864,power and ir only: M7 every 2.7 um: 1.73% and 1.85%
top-signoff-1,2026-12-22,8668dc6,tcpnorm,signoff,,,,0,,105864,whole sign-off stopped during drc: electrical fails (263 scan-enable pins up to 398 ps against 320 ps); all other finished checks pass
top-route-3,2026-12-22,4f4f5b7,tcpnorm,final,68.5,0,12.5,0,0,105851,scan_en and test_mode repaired with their case analysis lifted; no pin over its slew limit
top-signoff-2,2026-12-22,4f4f5b7,tcpnorm,signoff,81.5,0,11.8,0,0,105851,whole sign-off with the slice's run renewed: PASS (29 checks); flat timing then read 77.5 ps of register clock spread across the levels (124.6 ps with the SRAM clocks)
top-route-4,2026-12-22,b8b160c,tcpnorm,final,43.3,0,9.9,0,0,105840,one buffer ahead of each slice clock pin: register clock spread across the levels 55.9 ps on the final stage's parasitics
top-signoff-3,2026-12-22,b8b160c,tcpnorm,signoff,,,,0,,105840,whole sign-off with --record: the timer refused the extracted SPEF (STA-1670) at the slice clock delay buffers' names with escaped characters; 19 checks pass
slice-signoff-3,2026-12-22,4f4f5b7,tcpnorm_slice,signoff,103.0,0,6.4,0,0,7304,whole sign-off again after the GDS lost its time stamps and the top's RTL changed: PASS; 28 checks pass; figures within the record
top-signoff-4,2026-12-22,bf73462,tcpnorm,signoff,56.0,0,12.3,0,0,105840,whole sign-off with --record: PASS; 29 checks pass; 481.7 mW; drop 1.73% VDD and 1.85% VSS; flat timing skew 58.6 ps over the flip-flops
make-signoff-1,2026-12-22,aefff19,both,signoff,56.0,0,12.3,0,0,105840,make signoff from a clean checkout in 38.5 minutes: both levels rebuilt to GDS; SIGNOFF PASS on both with every recorded figure matched; every own check passes (flat skew 58.6 ps) and fails on its bad case
flat-boundary-1,2026-12-22,uncommitted,both,flat timing,27.5,0,1.1,,,,slice inputs at FF: earliest arrival 27.4 ps after the slice's mean register clock (scan_in[0] of slice 6; hdr_in_data 28.6 ps; 1% under 31.5 ps); slice with input -min 0 and the top's tree-stage choice of slice clock cells
slice-route-5,2026-12-22,3abb6ec,tcpnorm_slice,final,56.5,0,2.7,0,0,7104,inputs change at the earliest 10 ps after the mean clock; global route on the extraction rules; hold repair pads only misses; 30 route markers at one SRAM's pins routed again (21; then none); 2819 hold buffers
top-route-5,2026-12-22,e7eb537,tcpnorm,final,27.5,0,4.7,0,0,105301,slice clock cells chosen by size at the tree stage and again at the ECO on extracted wires; 1195 hold buffers; flat clk_core spread 44.0 ps on the final stage's parasitics
slice-signoff-4,2026-12-22,e7eb537,tcpnorm_slice,signoff,74.1,0,0.6,0,0,7104,whole sign-off with --record: PASS; 28 checks pass; 57.5 mW; drop 0.33% VDD and 0.37% VSS; worst hold an SRAM write data input
top-signoff-5,2026-12-22,e7eb537,tcpnorm,signoff,38.0,0,5.2,0,0,105301,whole sign-off with --record: PASS; 29 checks pass; 480.7 mW; drop 1.73% VDD and 1.84% VSS; the clock gate mutant survives
flat-timing-4,2026-12-22,34f8a1d,both,flat timing,37.9,0,0.6,,,,make checks on the netlists and parasitics of slice-signoff-4 and top-signoff-5: clk_core spread 42.3 ps at SS (limit 60); register paths only; scan shift, four-state reset, Vt census and view checks pass
make-signoff-2,2026-12-23,c497952,both,signoff,38.0,0,5.2,0,0,105301,make signoff from a clean checkout with the release bars in 41.9 minutes: both levels rebuilt; SIGNOFF PASS on both with every recorded figure equal; every own check passes and each bad case fails
make-handoff-1,2026-12-23,c101127,both,handoff,,,,,,,make handoff on the same checkout in 63 s: GDS; LEF; Liberty and SPEF of three corners; netlist; SDC of func and shift; Vt census with areas; pin order
slice-signoff-spares-1,2026-12-23,uncommitted,tcpnorm_slice,signoff,,,,,,,first slice with spare cells: 8 checks fail; netlist readers stop on a tie cell and its net of one name; 40 don't-touch tie nets left unrouted (no parasitics); tie nets renamed and freed
slice-route-6,2026-12-23,05095f7,tcpnorm_slice,final,52.4,0,5.1,0,0,7132,release 1.1 base: 20 spare islands (400 cells and 40 ties; 54.33% at the start); input hold budgets per bus (20 to 48 ps); ECO hold margin 5 ps; 2309 hold buffers (491 on inputs)
top-signoff-stale-1,2026-12-23,uncommitted,tcpnorm,signoff,,,,,,,whole sign-off PASS on a top netlist synthesized against release 1.0's slice views (the synthesis stamp held only the view's path); not recorded; stamp fixed in 0c35a33
top-route-6,2026-12-23,05095f7,tcpnorm,final,35.6,0,3.7,0,0,105405,release 1.1 base: 20 spare islands along the band; synthesized against the release 1.1 slice views; 1302 hold buffers
slice-signoff-5,2026-12-23,05095f7,tcpnorm_slice,signoff,59.9,0,3.5,0,0,7132,whole sign-off with --record: PASS; 28 checks pass; 57.5 mW; drop 0.33% VDD and 0.37% VSS
top-signoff-6,2026-12-23,05095f7,tcpnorm,signoff,45.1,0,2.7,0,0,105405,whole sign-off with --record: PASS; 29 checks pass; 480.6 mW; drop 1.73% VDD and 1.84% VSS; the clock gate mutant survives
flat-timing-5,2026-12-23,05095f7,both,flat timing,44.9,0,2.7,,,,make checks on the netlists and parasitics of slice-signoff-5 and top-signoff-6: port paths timed against the top's own registers; clk_core spread 45.2 ps at SS; slice input arrivals 34.5 to 70.1 ps (hdr_in_valid 39.1 against 39); scan shift and four-state reset pass; no SLVT
cell-counts-2,2026-12-23,05095f7,both,final,,,,,,,make cell-counts and make hold-census on the release 1.1 base: slice 27106 placed and 29850 final; top 26189 and 28011; hold buffers 2309 a slice and 1302 at the top
eco-slice-1,2026-12-23,uncommitted,tcpnorm_slice_eco,final,-62.5,,4.3,0,0,7132,first rehearsal RTL with the strike applied to the s6 verdict: verdict_s7[1] misses setup behind the PAWS compare; strike then registered in s7 and applied after it
eco-slice-2,2026-12-23,uncommitted,tcpnorm_slice_eco,signoff,,,,,,,equiv fails on row_s7[240] and write_s7: random patterns matched a net without the PAWS compare's inequality; one pattern in eight now gives every source the same value
tcpnorm_slice_eco-signoff-1,2026-12-23,05095f7,tcpnorm_slice_eco,signoff,59.9,0,3.5,0,0,7132,variant slice whole sign-off with --record: PASS; 29 checks with frozen (base layers; V6 to M9 held) and equiv; 32 spare gates and 5 spare flops; 91 nets rerouted; M1 to M6 and V1 to V5 changed
make-handoff-2,2026-12-23,05095f7,both,handoff,,,,,,,make handoff on the release 1.1 base in 60 s: spare cell lists added; Vt census slice GDS 123575 RVT and 2557 LVT; top GDS 692539 RVT and 36224 LVT
tcpnorm_eco-signoff-1,2026-12-23,d467b1f,tcpnorm_eco,signoff,45.1,0,2.7,0,0,105405,variant top whole sign-off with --record: PASS; 29 checks; released top DEF with the variant slice's GDS and views; no [frozen] table (the sign-off refuses a start that is the final layout itself)
make-signoff-3,2026-12-23,5f3dbaf,both,signoff,45.1,0,2.7,0,0,105405,clean checkout into an empty build folder: make slice-final then make top-final (11 min) and make signoff with the release bars (39 min): SIGNOFF PASS on both with every recorded figure equal; every own check passes and each of the eight bad cases fails; layouts equal to those of slice-signoff-5 and top-signoff-6
eco-rehearsal-1,2026-12-23,5f3dbaf,both,signoff,45.1,0,2.7,0,0,105405,make eco-rehearsal on the clean checkout of make-signoff-3 in 49 minutes: bench fails on the released RTL and passes on the variant; variant layouts equal to those of the recorded runs; tcpnorm_slice_eco SIGNOFF PASS in 516 s (30 checks with frozen; equiv and record); tcpnorm_eco SIGNOFF PASS in 1756 s (30 checks)
slice-signoff-6,2026-12-23,1ccfa0b,tcpnorm_slice,signoff,107.1,0,2.7,0,0,7132,first release 1.2 slice (scan order; mirrored SRAMs with one clock trunk; skew target 60 ps) with the budgets of release 1.1: every check passes but record (figures moved)
flat-timing-6,2026-12-23,1ccfa0b,both,flat timing,41.4,0,,,,,first release 1.2 layouts: PASS; earliest slice input arrivals at FF: data 25.8; meta 29.5; offset 45.7; pass 36.9; valid 25.6; rst_core_n 46.7; scan_in 25.4 ps; four of them earlier than release 1.1's budgets
slice-signoff-7,2026-12-23,d31b785,tcpnorm_slice,signoff,107.2,0,1.7,0,0,7132,slice inputs budgeted from flat-timing-6 less 24 ps; whole sign-off with --record: PASS; 57.469 mW
top-signoff-7,2026-12-23,1ccfa0b,tcpnorm,signoff,61.7,0,,0,0,105405,first release 1.2 top against slice-signoff-6's views: fails only levels and record
top-signoff-8,2026-12-23,5c4156b,tcpnorm,signoff,,,-31.5,,,105405,slice clock spines: FAIL parasitics (spine nets named like their cells and left without parasitics); hold -31.5 ps
top-signoff-9,2026-12-23,560cc1c,tcpnorm,signoff,37.8,0,5.4,0,0,105405,spine nets named apart: PASS with --record; setup +37.8 ps on the u_config counter's carry chain between two copies of its clock gate; 480.77 mW
slice-signoff-8,2026-12-23,560cc1c,tcpnorm_slice,signoff,107.2,0,1.7,0,0,7132,slice-signoff-7 repeated on a new machine with --record: every figure equal
top-signoff-10,2026-12-23,560cc1c,tcpnorm,signoff,37.8,0,5.4,0,0,105405,top-signoff-9 repeated on a new machine with --record: every figure equal; clock power 2.853 mW and logic 21.022 mW against release 1.1's 2.796 and 20.914
flat-timing-7,2026-12-23,560cc1c,both,flat timing,37.6,0,3.8,,,,on slice-signoff-8 and top-signoff-10: PASS; spread 51.8 ps at SS; earliest slice input arrivals data 9.7; meta 18.6; offset 29.7; valid 33.8; pass 34.2; rst_core_n 40.5; scan_in 19.7 ps
release-figures-1,2026-12-23,5f3dbaf,both,figures,,,,,,,release 1.1 built again from a clean checkout; sign-off parasitics and power checks only (slice 57.465 mW as recorded); this release's make release-figures on it: the figures before
top-spine-x12,2026-12-23,uncommitted,tcpnorm,final,29.9,0,2.8,,,,every spine cell BUFx12 instead of BUFx16f: far slices 20 to 23 ps late even with a BUFx2 root buffer
top-spine-x8,2026-12-23,uncommitted,tcpnorm,final,37.0,0,5.3,,,,every spine cell BUFx8: far slices up to 40 ps late
slice-sram-leaf-1,2026-12-23,uncommitted,tcpnorm_slice,cts,,,,,,,each SRAM leaf buffer sized to its own SRAM within 60 ps of edge: every leaf stays BUFx24 (BUFx16f is as fast and BUFx12 gives 62 ps)
top-spine-weakest,2026-12-23,uncommitted,tcpnorm,final,28.8,0,2.9,,,,each spine the weakest cell that brings its pin in time (near four BUFx4): power check alone 2.785 mW of clock and 20.886 mW of logic
slice-signoff-9,2026-12-23,cdde4c2,tcpnorm_slice,signoff,109.6,0,4.5,0,0,7132,each SRAM leaf buffer sized to its own SRAM (six BUFx12 and one BUFx10): whole sign-off with --record: PASS; 57.438 mW; SRAM leads 47.4 to 57.9 ps at SS
top-signoff-11,2026-12-23,cdde4c2,tcpnorm,signoff,50.9,0,2.0,0,0,105405,weakest spines against slice-signoff-9's views: PASS with --record; tree of 422 buffers with leaves of 20 to 25 registers; clock power 2.976 mW and logic 21.033 mW
flat-timing-8,2026-12-23,cdde4c2,both,flat timing,50.8,0,4.5,,,,on slice-signoff-9 and top-signoff-11: PASS; spread 51.6 ps at SS; earliest slice input arrivals data 2.8; meta 12.0; offset 34.6; valid 32.4; pass 35.2; rst_core_n 23.7; scan_in 23.0 ps
top-cluster-32,2026-12-23,uncommitted,tcpnorm,final,41.1,0,7.1,,,,tree leaves capped at 32 registers: 368 buffers and 322 leaves; power check alone 2.754 mW of clock and 20.739 mW of logic; the layout that top-signoff-12 signs off
top-cluster-32-d80,2026-12-23,uncommitted,tcpnorm,final,54.0,0,3.7,,,,leaves capped at 32 registers and 80 um: 352 buffers; power check alone 2.809 mW of clock
top-signoff-12,2026-12-23,659abe0,tcpnorm,signoff,50.8,0,8.4,0,0,105405,tree leaves capped at 32 registers: whole sign-off with --record: PASS; 29 checks pass; 480.24 mW; clock power 2.754 mW and logic 20.739 mW
flat-timing-9,2026-12-23,659abe0,both,flat timing,51.4,0,4.5,,,,on slice-signoff-9 and top-signoff-12: PASS; spread 49.7 ps at SS; earliest slice input arrivals data 13.0; meta 8.4; offset 20.8 (budget 21); valid 18.3; pass 23.1; rst_core_n 27.6; scan_in 10.7 ps
release-figures-2,2026-12-23,659abe0,both,figures,,,,,,,make release-figures on slice-signoff-9 and top-signoff-12: hold buffers 1179 a slice and 458 at the top (2309 and 1302 in release 1.1); cells 28791 and 26588
make-signoff-4,2026-12-23,2ea16a4,both,signoff,50.8,0,8.4,0,0,105405,clean checkout into an empty build folder: layouts equal to those of slice-signoff-9 and top-signoff-12; make signoff with the release bars in 39 min: SIGNOFF PASS on both with every recorded figure equal; every own check and bad case passes but check-scan-order (top chain 32 ends through an inverter pair that the end trace did not follow; fixed in 4d0a17f and passed alone in the same checkout)
make-handoff-3,2026-12-23,4d0a17f,both,handoff,,,,,,,make handoff in the clean checkout of make-signoff-4: GDS; LEF; Liberty and SPEF of each corner; netlist; SDC of each mode; Vt census; spare cell lists; pin order
ci-dry-run-4,2026-12-23,2ea16a4,both,ci,,,,,,,.ci/run in a clean checkout: 14 passed; 0 failed; 629 s
eco-rehearsal-2,2026-12-23,4d0a17f,tcpnorm_slice_eco,signoff,109.6,0,4.5,0,0,7132,make eco-rehearsal in the clean checkout of make-signoff-4: bench and ECO stage pass; tcpnorm_slice_eco SIGNOFF FAIL on electrical (spare_c3_r3_INVx1_02 drives u_state.row_s8[240]/D with 378.4 ps at SS; limit 320); tcpnorm_eco run stopped before its end
ring-tree-no-cap,2026-12-23,uncommitted,tcpnorm,cts,,,,,,,the top tree step of 29bf246 on its own placement without the cap of 32 registers a leaf: clk_ring 65 buffers and 11 levels (59 and 10 with the cap); clk_core 422 buffers; not adopted
make-signoff-5,2026-12-23,29bf246,both,signoff,50.8,0,8.4,0,0,105405,clean checkout into an empty build folder: make slice-final and make top-final gave databases and GDS byte-equal to those of slice-signoff-9 and top-signoff-12; make signoff with the release bars: SIGNOFF PASS on both with every recorded figure equal; every own check and bad case passes; 45 min with the builds
make-handoff-4,2026-12-23,29bf246,both,handoff,,,,,,,make handoff in the clean checkout of make-signoff-5: GDS; LEF; Liberty and SPEF of each corner; netlist; SDC of each mode; Vt census; spare cell lists; pin order
eco-rehearsal-3,2026-12-23,9c4ec62,both,signoff,50.8,0,4.5,0,0,105405,make eco-rehearsal with --record in the clean checkout of make-signoff-5 moved on to 9c4ec62 in 44 minutes: bench fails on the released RTL and passes on the variant; ECO stage with each patch net held to its driver's reach: 36 spare gates (4 BUFx2 for reach) and 5 spare flops; tcpnorm_slice_eco SIGNOFF PASS (29 checks with frozen and equiv; setup +109.7 ps; hold +4.5 ps; electrical 0 pins over); tcpnorm_eco SIGNOFF PASS (29 checks; setup +50.8 ps; hold +8.4 ps)
ci-dry-run-5,2026-12-23,8010d98,both,ci,,,,,,,.ci/run in a clean checkout: 14 passed; 0 failed; 613 s
r10-slice-1,2026-12-23,99f6c40,tcpnorm_slice,route,,,,,20,,make slice-final THREADS=4 at 1.052 ns: detailed route leaves 20 markers (Lef58EolKeepOut and end-of-line spacing on M4 and M5 near u_state bank 0 word 3); the route stage fails and no slice views are written
r10-slice-mean,2026-12-23,99f6c40,tcpnorm_slice,final,,,,,,,mean register clock of the release 1.2 slice in its own constraints: 122.47 ps at FF; 160.72 ps at TT; 228.76 ps at SS
r10-top-1,2026-12-23,99f6c40,tcpnorm,gds,46.1,0,6.2,,0,105292,top at 1.052 ns on the release 1.2 slice without the slice input budgets: earliest after the slice mean clock at FF data 21.5; meta 24.6; offset 41.9; valid 31.3; pass 43.4; rst 42.7; scan 38.7 ps; hold buffers 767 (0 on slice inputs); WNS at SS and hold WNS at FF from the ECO stage report
r10-budgets-r12,2026-12-23,2f09d08,tcpnorm,final,,,,,,,make slice-input-budgets on the release 1.2 top: PASS; least left above budget offset 6.9; scan 10.8; rst 11.0; meta 11.3 ps; BUDGET_RAISE=40 on r10-top-1 fails with 15 classes below
r10-top-2,2026-12-23,b6a0d35,tcpnorm,gds,49.1,0,3.7,,0,105307,top at 1.052 ns on the release 1.2 slice with the slice input budgets (4665 pins of the release 1.2 layout got a min delay): make slice-input-budgets PASS; earliest after the mean clock data 18.5; meta 22.1; offset 46.3; valid 29.9; pass 43.9; rst 44.0; scan 39.1 ps; hold buffers 790 (0 on slice inputs); WNS at SS and hold WNS at FF from the ECO stage report
r10-min-delay-semantics,2026-12-23,99f6c40,tcpnorm,final,,,,,,,timer at FF on a copy of the release 1.2 top: set_min_delay D to a slice pin replaces its Liberty hold check; required = D + clock at the slice pin + 8 ps uncertainty + library hold time (106.08 ps at hdr_in_offset[0]); D = -500 raised the slack from 104.2 to 604.2 ps; with -ignore_clock_latency the arrival counts from the launch clock and the capture clock drops out; min delays 60 ps on gen_slice[7] hdr_in_offset: 32 ends at -38.0 ps; repair_timing -hold -hold_margin 0 ends at +26.2 ps with 1431 buffers
rebuild-v1.1-1,2026-12-23,5f3dbaf,both,final,35.6,0,3.3,,,,tag v1.1 built again into an empty build folder with make slice-final then make top-final tcpnorm-views at THREADS=4 in 8 minutes; cells 29850 and 28011; LVT cells 1154 and 2509; hold buffers 2309 and 1302 as in release-figures-1; WNS and hold WNS from grade-paths-3 on the flow's parasitics
grade-paths-1,2026-12-23,77e6979,both,grade paths,-82.9,-2918.2,5.3,,,,make grade-paths at 1052 ps on release 1.2's layouts (tag v1.2 built again) with the flow's parasitics; flat figures; slice -20.8 ps with 15 failing (forwarding select and checksum); top -82.9 ps with 57 failing (counters; offset; header count enable; R1 to R2); pin to T0 +105.7 ps; R2 to pin +63.3 ps; hold at FF +5.1 slice and +8.4 top
grade-paths-2,2026-12-23,77e6979,both,grade paths,41.1,0,5.3,,,,make grade-paths at 1176 ps on the layouts of grade-paths-1; slice +103.2 ps; top +41.1 ps; input to register +49.4 ps on the header count enable (u_config.gen_counter[0].u_counter_gate.u_icg_split2 from hdr_in_valid); pin to T0 +229.7 ps; R2 to pin +187.3 ps
grade-paths-3,2026-12-23,77e6979,both,grade paths,35.6,0,3.3,,,,make grade-paths at 1176 ps on the layouts of rebuild-v1.1-1; input to register +159.2 ps on the same count enable (gate copy 17.2 ps before the top's mean against 93.4 ps in release 1.2); pin to T0 +192.4 ps; slice hold at FF against release 1.2's slice budgets (-11.9 ps) not a release 1.1 figure
grade-paths-4,2026-12-23,77e6979,both,grade paths,-88.4,-59743.7,3.3,,,,make grade-paths at 1052 ps on the layouts of rebuild-v1.1-1; slice -71.6 ps with 246 failing; top -88.4 ps with 92 failing; count enable +35.2 ps; pin to T0 +68.4 ps
grade-paths-bad-1,2026-12-23,77e6979,tcpnorm_slice,grade paths,,,,,,,make grade-paths-bad: fails on a slice SPEF that holds one net (29735 loaded drivers without parasitics) and on a class table without the slice's register class (4998 endpoints fall in no class); both as expected
costs-before-1,2026-12-23,c513715,both,figures,,,,,,,hold_census.tcl at FF; clock_census.tcl at SS and cell_counts.py on the final databases of grade-paths-1 with the flow's parasitics: cells 28791 and 26588; cell area 4787.47 and 4056.45 um2; LVT 1891 and 2261; hold buffers 1179 and 458; equal to release-figures-2
views-period-1,2026-12-23,99f6c40,both,views,,,,,,,views written again at 1.176 ns from the release 1.3 build's layouts and from release 1.2's: the top's slow and fast views and the slice's fast view byte-equal to the flow's at 1.052 ns; the slice's slow view differs only in its minimum_period arc (977.21045 against 977.21051 ps); on release 1.2 the slow views of both levels are byte-equal at both periods; typical views not compared
sdc-grade-1,2026-12-23,672b521,tcpnorm_slice,signoff,,,,,,,signoff run signoff/tcpnorm_slice_950.toml --only sdc on release 1.2's slice: PASS 20 of 20 items (hold budgets in ns; setup shares 420.8 ps)
sdc-mission-1,2026-12-23,672b521,tcpnorm_slice,signoff,,,,,,,signoff run signoff/tcpnorm_slice.toml --only sdc on release 1.2's slice: PASS 20 of 20 items (the same hold budgets in ns; setup shares 470.4 ps)
bench-rtl-13,2026-12-23,26a8a90,both,bench,,,,,,,bash tests/bench/run.sh on the changed RTL (offset rounds over two cycles; counters in two halves; CNT_IN clocked every cycle): 16 passed; 0 failed
bench-rtl4-13,2026-12-23,26a8a90,both,bench,,,,,,,bash tests/bench/run.sh --four-state on the same RTL: 40 passed; 0 failed
ci-dry-run-6,2026-12-23,0121120,both,ci,,,,,,,.ci/run in a clean checkout: 16 passed; 0 failed; 1320 s on a loaded machine (two grade configurations' lock and design checks added)
slice-input-budgets-13,2026-12-23,78fabbf,tcpnorm,final,,,,,,,make slice-input-budgets on the release 1.3 layouts: PASS; least left above budget hdr_in_offset 13.2 ps (34.2 ps against 21); hdr_in_data 20.0 against 1; hdr_in_meta 21.1 against 5; hdr_in_valid 39.2 against 1; hdr_in_pass 53.2 against 12; rst_core_n 47.9 against 22; scan_in 29.6 against 1
boundary-paths-1,2026-12-23,78fabbf,tcpnorm,final,,,,,,,make boundary-paths on the release 1.3 layouts at 1052 ps: latest input after the slice mean at SS hdr_in_data 371.6; hdr_in_meta 268.7; hdr_in_offset 476.2; hdr_in_valid 424.9; hdr_in_pass 208.5 ps; output share needed 489.4 ps; share 420.8 ps
power-before-950-1,2026-12-23,672b521,tcpnorm_slice,signoff,,,,,,,signoff run signoff/tcpnorm_slice_950.toml --only parasitics;power on release 1.2's slice: 64.039 mW at TT on the workload at 1.052 ns; leakage 1.037; clock 1.355; macros 59.884 (SRAMs at 2.24 mW); logic 4.155 mW
power-before-950-2,2026-12-23,672b521,tcpnorm,signoff,,,,,,,signoff run signoff/tcpnorm_950.toml --only parasitics;power on release 1.2's top: the top's own cells 22.938 mW at TT on the workload at 1.052 ns; leakage 0.007; clock 3.057 mW; the slices not counted in a run of the power check alone
build-13-1,2026-12-23,78fabbf,both,gds,50.3,0,9.0,0,0,105430,make slice-final then make top-final tcpnorm-views (THREADS=8) at 1.052 ns with the slice's 347 rows kept: slice die 131.976 x 95.850 um; utilization at start 54.50% with 400 spare cells in 20 islands (54.06% without); flow's final report slice setup +25.1 ps SS and hold +4.1 ps FF; top +50.3 ps and +9.0 ps; layouts byte-equal to those of a second clean checkout built at the same commit
costs-after-1,2026-12-23,78fabbf,both,figures,,,,,,,make hold-census cell-counts clock-census on the final databases of build-13-1: slice 27279 placed and 28751 final cells; 1336 LVT cells (136.88 um2); 1199 hold buffers (1109 slice inputs; 10 slice inputs scan; 80 scan hops); top 26665 placed and 27551 final; 4038 LVT (354.64 um2); 733 hold buffers (415 top inputs; 268 slice outputs; 49 scan hops; 1 register to register)
slice-signoff-10,2026-12-23,78fabbf,tcpnorm_slice,signoff,168.1,0,3.6,,0,4796.38,whole sign-off run of signoff/tcpnorm_slice.toml with --record on build-13-1's slice: SIGNOFF PASS 28 checks; 850.3 Mheaders/s; 57.448 mW; IR 0.33% VDD 0.37% VSS; die 12649.9 um2
top-signoff-13,2026-12-23,78fabbf,tcpnorm,signoff,186.4,0,7.7,,0,4168.58,whole sign-off run of signoff/tcpnorm.toml with --record on build-13-1's top: SIGNOFF PASS 29 checks; 850.3 Mheaders/s; 480.142 mW; IR 1.73% VDD 1.84% VSS; mutants 29 of 30 and 19 of 20
slice-950-signoff-1,2026-12-23,78fabbf,tcpnorm_slice,signoff,44.1,0,3.6,,0,4796.38,whole sign-off run of signoff/tcpnorm_slice_950.toml with --record on build-13-1's slice at 1.052 ns: SIGNOFF PASS 28 checks; 950.6 Mheaders/s; 64.050 mW; IR 0.37% VDD 0.41% VSS
top-950-signoff-1,2026-12-23,78fabbf,tcpnorm,signoff,62.4,0,7.7,,0,4168.58,whole sign-off run of signoff/tcpnorm_950.toml with --record on build-13-1's top at 1.052 ns: SIGNOFF PASS 29 checks; levels item reads build/signoff/tcpnorm_slice_950.full/report.json (PASS); 950.6 Mheaders/s; 535.146 mW (own cells 22.744); IR 1.93% VDD 2.05% VSS with each slice at 64.05 mW; shift setup +126.6 ps
ci-dry-run-7,2026-12-23,2e49d1d,both,ci,,,,,,,.ci/run in a clean checkout: 16 passed; 0 failed; 1413 s while make signoff ran beside it
make-signoff-6,2026-12-23,6a2f626,both,signoff,62.4,0,3.6,,0,,make signoff THREADS=8 SIGNOFF_JOBS=14 in a clean checkout: layouts byte-equal to build-13-1; SIGNOFF PASS with --release for tcpnorm_slice; tcpnorm; tcpnorm_slice_950; tcpnorm_950; every own check and bad case passed; flat 850 setup +164.3 input +204.0 hold +3.6; flat 950 setup +40.3 input +80.0 output +86.8 hold +3.6; spread 55.0 ps SS; 106 min
survivor-tests-1,2026-12-24,2428319,tcpnorm,bench,,,,,,,make survivor-tests on the RTL: SURVIVORS PASS; 340 headers returned; 0 gate errors; every slice gate clock saw at least 40 enabled and 15398 idle edges; 51 s. make survivor-tests-bad: the open stage 1 gate fails on stage_clock[1] rose with valid[0] low and the inverted carry on CNT_NOCTX read 00070008 for 00000008
eco-rehearsal-4,2026-12-24,332890f,both,signoff,155.5,0,3.5,,0,,make eco-rehearsal SIGNOFF_FLAGS=--record in a clean checkout: layouts byte-equal to build-13-1; the patched bench and the ECO stage ran; tcpnorm_slice_eco SIGNOFF PASS (855 s); stopped during tcpnorm_eco's run when the boundary budgets changed the base layouts; no row kept
hold-census-13,2026-12-24,6a2f626,tcpnorm,final,,,,,,,make hold-census-tcpnorm on the release run's top (make-signoff-6; byte-equal to build-13-1): 733 hold buffers; slice inputs 0; top inputs 415 on 235 pins; register to register in scan 49; slice outputs 268 on 258 pins; 60.5 um2
build-14-1,2026-12-24,8cf70af,both,gds,30.5,0,2.3,0,0,,make slice-final then make top-final tcpnorm-views (THREADS=8) with the top's share at half the period on each side of the slice and the slice hold budgets at the release 1.2 arrivals less 8 ps: flow final setup at SS slice +30.5 top +48.7 ps; hold at FF slice +3.2 top +2.3 ps; slice hold buffers 531 (503 on slice inputs); top 2327 (1918 on slice inputs at 1223 pins)
boundary-paths-2,2026-12-24,8cf70af,tcpnorm,final,,,,,,,make boundary-paths on build-14-1 at 1052 ps (shares not held in the flow): latest input after the slice mean hdr_in_offset 442.5; hdr_in_valid 434.0; hdr_in_data 321.6 ps; output share needed 566.1 ps at gen_slice[1] hdr_out_verdict[6] into u_return.gather_count; the top's share 526 ps
slice-input-budgets-14a,2026-12-24,8cf70af,tcpnorm,final,,,,,,,make slice-input-budgets on build-14-1: PASS; least left scan_in 5.1 ps (22.1 against 17); hdr_in_data 8.1; hdr_in_meta 10.4; hdr_in_offset 13.7; hdr_in_valid 11.1 ps
build-14-2,2026-12-24,5687774,tcpnorm_slice,route,,,,,45,,make slice-final with the top's output share at 60%: detailed routing left 45 markers at the SRAM pin columns (M4 at x 106.0 um; V4 and M5 at x 10.9 um; M5 at x 121.1 um) after the marker reroute; stopped there
build-14-3,2026-12-24,742d476,both,gds,30.5,0,2.9,0,0,,make slice-final (same constraints as build-14-1 and the same figures) then make top-final tcpnorm-views with the shares held in the top's flow: top at SS after the tree -62.6 ps; after repair +36.3; global route +51.6; final +45.4 ps; hold at FF +2.9 ps
boundary-paths-3,2026-12-24,742d476,tcpnorm,final,,,,,,,make boundary-paths on build-14-3 at 1052 ps: slice mean at SS 227.4 ps; latest input after it hdr_in_data 333.8; hdr_in_meta 299.8; hdr_in_offset 426.1; hdr_in_valid 406.7; hdr_in_pass 272.6 ps; output share needed 449.8 ps; every class within 526 ps: PASS. make boundary-paths-bad (40%): FAIL 2 classes exceed their shares as required
slice-input-budgets-14,2026-12-24,742d476,tcpnorm,final,,,,,,,make slice-input-budgets on build-14-3: PASS; least left scan_in 5.3 ps (22.3 against 17); hdr_in_data 9.5 (26.5 against 17); hdr_in_meta 12.6; hdr_in_offset 14.6 (51.6 against 37); hdr_in_valid 13.9; hdr_in_pass 35.9; rst_core_n 28.8 ps
hold-census-14,2026-12-24,742d476,both,final,,,,,,,make hold-census on build-14-3: slice 531 hold buffers (503 on slice inputs; 6 on slice inputs in scan; 22 register to register in scan) 43.7 um2; top 2335 (1922 on slice inputs at 1223 pins; 337 on top inputs at 258 pins; 73 register to register in scan) 187.7 um2
shares-probe-1,2026-12-24,742d476,tcpnorm,final,,,,,,,the top constraints of 742d476 read with FLOW_COMMON set at slow and fast on the release run top (build-13-1) at 1052 ps: 4625 slice input pins and 4168 slice output pins took max delays; through gen_slice[1] hdr_out_verdict[6] +61.9 ps where the real arcs give +302.6 ps; worst clk_core +34.3 ps at u_return.gather_count[5]; a second read took back the first (the same counts and slacks); SDC read in 4.3 s
ci-dry-run-8,2026-12-24,e1ace1b,both,ci,,,,,,,.ci/run in a clean checkout: 18 passed; 0 failed (the survivor bench and its bad cases added); 1750 s while the record runs and a layout build ran beside it
slice-signoff-11,2026-12-24,e1ace1b,tcpnorm_slice,signoff,166.4,0,2.3,,0,4725.36,whole sign-off run of signoff/tcpnorm_slice.toml with --record on build-14-3's slice (make signoff-record): SIGNOFF PASS 28 checks; 850.3 Mheaders/s; 57.341 mW; IR 0.33% VDD 0.37% VSS; die 12650 um2; mutants 30 of 30 and 20 of 20; lines 100%; branches 98.8%
top-signoff-14,2026-12-24,e1ace1b,tcpnorm,signoff,179.3,0,0.9,,0,4333.54,whole sign-off run of signoff/tcpnorm.toml with --record on build-14-3's top: SIGNOFF PASS 29 checks; 850.3 Mheaders/s; 479.574 mW; IR 1.73% VDD 1.84% VSS; shift setup +210.8 ps; hold at FF +0.853 ps at hdr_in_data[463] into u_ingress.input_data[463]; mutants 29 of 30 and 19 of 20 (mutants 11 and 95 survive)
slice-950-signoff-2,2026-12-24,e1ace1b,tcpnorm_slice,signoff,42.4,0,2.3,,0,4725.36,whole sign-off run of signoff/tcpnorm_slice_950.toml with --record on build-14-3's slice at 1.052 ns: SIGNOFF PASS 28 checks; 950.6 Mheaders/s; 63.934 mW; IR 0.37% VDD 0.41% VSS
top-950-signoff-2,2026-12-24,e1ace1b,tcpnorm,signoff,55.3,0,0.9,,0,4333.54,whole sign-off run of signoff/tcpnorm_950.toml with --record on build-14-3's top at 1.052 ns: SIGNOFF PASS 29 checks; levels item reads build/signoff/tcpnorm_slice_950.full/report.json (PASS); 950.6 Mheaders/s; 534.536 mW with each slice at 63.934 mW; IR 1.93% VDD 2.05% VSS; shift setup +86.8 ps; the four record runs took 119 min beside other work
flat-timing-10,2026-12-24,e1ace1b,both,signoff,41.2,0,0.5,,,,make flat-timing-850-SS -FF and flat-timing-950-SS -FF on the record runs' layouts: 850 MHz register +165.2 ps; input +194.1; output +241.9; 950 MHz register +41.2; input +70.1; output +117.9 ps at SS; hold at FF register +2.4; input +0.5 at u_ingress.input_data[463]; output +47.7 ps; clk_core spread 42.8 ps at SS (52.6 at FF) over 73267 flip-flops: PASS at every corner and period
checks-14,2026-12-24,e1ace1b,both,final,,,,,,,own checks on build-14-3 and the record runs: check-scan-order; scan-shift (37 chains shift); xcheck; vt-census (no SLVT in 4 files); view-check; pin-order: PASS. slice-input-budgets-bad; boundary-paths-bad; checks-bad (scan shift; xcheck; vt census; flat timing; flat timing ports; clock gate check); handoff-checks-bad (pin order; view check; mode SDC): each failed as expected
costs-after-2,2026-12-24,e1ace1b,both,figures,,,,,,,make release-figures on build-14-3 and the 850 MHz record runs: slice 27343 placed and 28120 final cells; 4725.4 um2; 1331 LVT (135.03 um2); 531 hold buffers; top 27053 placed and 29206 final; 4333.5 um2; 2959 LVT (291.25 um2); 2335 hold buffers; power slice 57.341 mW (leakage 1.036; clock 1.166; logic 3.692); top 479.574 (own cells 20.842; clock 2.748; leakage 0.007)
make-handoff-5,2026-12-24,e1ace1b,both,handoff,,,,,,,make handoff on build-14-3: both levels' GDS; LEF; Liberty and SPEF at SS TT FF; netlists; SDC of func and shift at both grades; spare lists (440 cells each); pin order equal to doc/pin_order.rst; Vt census slice GDS 124051 RVT and 3577 LVT (7303.7 and 197.0 um2); top GDS 674880 RVT and 48578 LVT (22799.5 and 1606.6 um2); no SLVT
eco-rehearsal-5,2026-12-24,b8f0d47,both,eco,24.4,0,3.2,,,,make slice-final then make top-final tcpnorm-views then the rehearsal build steps in a clean checkout (THREADS=8): layouts byte-equal to build-14-3; rehearsal bench PASS (released RTL fails paws_strike with 1384 errors; the variant RTL passes 17 runs); ECO stage 10 gates of the changed netlist on 39 spare gates and 5 spare flip-flops; flow at 1.052 ns setup +24.4 ps at SS (+30.5 before) and hold +3.2 ps at FF; then make eco-rehearsal SIGNOFF_FLAGS=--record for the four variant runs
eco-rehearsal-6,2026-12-24,dcd35a6,both,signoff,40.4,0,0.9,,0,,the variant sign-off runs with --record in eco-rehearsal-5's checkout on build-14-3's layouts: tcpnorm_slice_eco SIGNOFF PASS (+164.4 ps; hold +2.4 ps) and tcpnorm_eco PASS (+179.3; +0.9) by make eco-rehearsal at b8f0d47; tcpnorm_slice_eco_950 first stopped with SIGNOFF ERROR (include of a missing modes file); after the fix at dcd35a6 make tcpnorm_slice_eco_950-signoff PASS (+40.4; +2.4; 950.6 Mheaders/s) and make tcpnorm_eco_950-signoff PASS (+55.3; +0.9; 534.55 mW); eco-rehearsal-summary: all four PASS; frozen layers unchanged
ci-dry-run-9,2026-12-24,45c4fd8,both,ci,,,,,,,.ci/run in a clean checkout: 23 passed; 0 failed (the ECO variant configurations' lock and design checks added); 1347 s
lvt-trace-1,2026-12-24,6374d9c,both,grade paths,,,,,,,make grade-paths-top-SS grade-paths-slice-SS GRADE_LVT=1 at 1052 ps with the flow's parasitics on release 1.2's final databases and on build-14-3's: top LVT 2261 to 2959 (T0 to T1 188 to 386; header outputs 154 to 348; configuration and counters 669 to 859; header inputs 9 to 135; ring crossings 341 to 389; slice pins to R1 0 to 41; T1 to slice pins 8 to 39; R1 to R2 575 to 457; untimed 303 to 290); slice 1891 to 1331; no hold buffer is LVT; GRADE_LVT=1 at FF fails as it must
make-signoff-7,2026-12-24,2af666c,both,signoff,42.4,0,0.9,,0,,make signoff THREADS=8 SIGNOFF_JOBS=14 in a clean checkout: GDS of both levels byte-equal to build-14-3; SIGNOFF PASS with --release for tcpnorm_slice (+166.4 ps; hold +2.3 ps); tcpnorm (+179.3; +0.9); tcpnorm_slice_950 (+42.4; +2.3; 950.6 Mheaders/s); tcpnorm_950 (+55.3; +0.9; 534.54 mW); every own check and bad case passed; flat 850 setup +165.2 input +194.1 output +241.9 hold +2.4 and +0.5; flat 950 setup +41.2 input +70.1 output +117.9; spread 42.8 ps SS; 119 min
eco-rehearsal-7,2026-12-24,4580fc3,both,signoff,40.4,0,0.9,,0,,make eco-rehearsal THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record end to end in a clean checkout: rehearsal bench PASS (released RTL fails paws_strike with 1384 errors); ECO stage at 1.052 ns setup +24.4 ps at SS (+30.5 before) and hold +3.2 ps at FF; tcpnorm_slice_eco SIGNOFF PASS (+164.4; +2.4); tcpnorm_eco PASS (+179.3; +0.9); tcpnorm_slice_eco_950 PASS (+40.4; +2.4; 950.6 Mheaders/s); tcpnorm_eco_950 PASS (+55.3; +0.9; 534.55 mW); signoff.csv rows unchanged; 101 min
ci-dry-run-10,2026-12-24,8ce5ad9,both,ci,,,,,,,.ci/run in a clean checkout with an empty HOME: 23 passed; 0 failed; 1563 s
design6-1,2026-12-24,5c9d91d,both,sources,,,,,,,signoff run --only lock;design;bench on signoff/tcpnorm6_slice.toml and signoff/tcpnorm6.toml at the first synthesis: PASS (850.3 Mheaders/s; 16 cycles; bench through tcpnorm_tb.dut.u_top.gen_six.gen_slice[0..5].u_slice)
synth6-slice-1,2026-12-24,5c9d91d,tcpnorm6_slice,synth,,,,,,5925.8,first synthesis of tcpnorm6_slice at 1.052 ns: 24332 cells; 8395 flops; 8 SRAMs; the eight-slice slice's count to the cell
synth6-top-1,2026-12-24,5c9d91d,tcpnorm6,synth,,,,,,,first synthesis of tcpnorm6 at 1.052 ns with the placeholder slice: 15369 cells; 5363 flops; 6 slices (eight-slice top 18594)
e8-verify-1,2026-12-24,5c9d91d,both,gds,,,,,,,make slice-final then make top-final tcpnorm-views THREADS=8 with the generate branch; the top's rules as a macro and the constraints' slice figures from the flow: GDS of both levels byte-equal to build-14-3 (top synthesis byte-equal too)
route6-slice-1,2026-12-24,5c9d91d,tcpnorm6_slice,route,36.9,0,5.2,,1702,,SRAM row flush with the west core edge: global route slow setup +36.9 ps and fast hold +5.2 ps at 1.052 ns; one gcell over capacity (vertical 11 of 10); the router left 1702 markers on M4 at the SRAMs' pin edges (signal wires against SRAM supply pins)
place6-slice-2,2026-12-24,0577d2b,tcpnorm6_slice,place,23.7,0,,,,,SRAM row 1.468 um from the west edge: core 152.334 x 80.190 um; die 154.494 x 82.350 um; 53.9% at the start (54.33% with spares); rows 7373.5 um2 at 59.96% with taps and spares; target density 0.65 reached with overflow 0.10
route6-slice-2,2026-12-24,0577d2b,tcpnorm6_slice,route,34.6,0,5.5,0,0,7034,global route without overflow (+41.6 ps; hold +5.4 ps); detailed route with no marker; final setup +34.6 ps at SS and hold +5.5 ps at FF at 1.052 ns
place6-top-2,2026-12-24,0577d2b,tcpnorm6,place,-5.5,-12.5,,0,,,three columns: die 493.614 x 225.180 um (2.192:1); band 50.22 um for 1098 nets; 0.440 um header pin pitch; clock entry above the middle column; band cut at most 53.6% of M4+M6 tracks; no band overflow; 15 floorplan checks pass
route6-top-1,2026-12-24,0577d2b,tcpnorm6,route,19.0,0,15.0,0,19,,global route +19.0 ps setup and +15.0 ps hold at 1.052 ns; detailed route left 19 M6 spacing markers where the band's straps ended 38 nm from the third column's slices; with a 0.3 um halo on the slices' grid the top routed with none (final +45.3 ps; hold +2.0 ps)
slice6-signoff-1,2026-12-24,5317104,tcpnorm6_slice,signoff,168.2,0,4.0,,0,,whole run of signoff/tcpnorm6_slice.toml without flags: SIGNOFF FAIL on electrical (port_buffers: scan_in[3] drove a flop's scan input straight) and record (no row yet); every other check passed
grade6-place-1,2026-12-24,9366a82,both,place,118.5,0,,,,,make grade-paths GRADE_PART=6 GRADE_STAGE=place GRADE_PERIOD=1176 at SS: every class met; slice worst +147.7 ps (forwarding select and PAWS); top worst +118.5 ps (configuration and counters)
grade6-cts-1,2026-12-24,9366a82,both,cts,16.6,0,-17.6,,,,make grade-paths GRADE_PART=6 GRADE_STAGE=cts GRADE_PERIOD=1176: setup met in every class (top worst +16.6 ps on configuration and counters); hold at FF before repair: slice input ports -17.6 ps (74); slice scan hops -8.2 ps (198); top scan hops -9.8 ps (49)
grade6-final-1,2026-12-24,9366a82,both,final,158.6,0,3.5,,,,make grade-paths GRADE_PART=6 GRADE_PERIOD=1176 on the first routed layouts with the flow's parasitics: slice +158.6 ps; top +169.4 ps; flat +158.6 ps; hold at FF +5.5; +3.5; +3.5 ps; every class met
slice6-signoff-2,2026-12-24,a11ebc0,tcpnorm6_slice,signoff,177.3,0,0.7,,0,4752.53,whole run of signoff/tcpnorm6_slice.toml with --record after the scan input buffers: SIGNOFF PASS 28 checks; 850.3 Mheaders/s; 57.600 mW; IR 0.36% VDD 0.36% VSS; die 12722.6 um2; hold +0.7 ps at SS and +2.6 ps at FF on header data inputs; mutants 29 of 30 and 20 of 20 (survivor 2); lines 100%; branches 98.8%
top6-signoff-1,2026-12-24,a11ebc0,tcpnorm6,signoff,,,,,,,whole run of signoff/tcpnorm6.toml with --record on the rebuilt layouts: ir failed (drop/VSS 2.2424% at most 2.2 in slice 2 at 246.8; 177.1 um) with four pad rows from y = 25 um; every other check that ran passed; stopped in the DRC deck; no row written
top6-signoff-2,2026-12-24,75ebf17,tcpnorm6,signoff,163.8,0,5.2,,0,3499.3,whole run of signoff/tcpnorm6.toml with --record with five pad rows centred on the die: SIGNOFF PASS 29 checks; levels item reads build/signoff/tcpnorm6_slice.full/report.json (PASS); 850.3 Mheaders/s; 363.25 mW with each slice at 57.60 mW; IR 2.01% VDD 2.04% VSS; shift setup +210.8 ps; hold +5.2 ps at hdr_in_data[459]; mutants 28 of 30 and 20 of 20 (survivors 7 and 19); lines 100%; branches 99.4%
flat6-1,2026-12-24,75ebf17,both,signoff,176.5,0,4.2,,,,make flat-timing6 on the record runs' layouts at 1.176 ns: register +176.5 ps; input +160.5; output +190.3 ps at SS; hold at FF register +4.2; input +5.0; output +42.5 ps; clk_core spread 47.2 ps at SS over 55367 flip-flops; earliest slice input 24.3 ps after its mean clock (budget check 28.8 ps): PASS at both corners
checks6-1,2026-12-24,75ebf17,both,final,,,,,,,own checks on the six-slice final layouts: check-scan-order6; scan-shift6 (29 chains shift); xcheck6; vt-census6 (no SLVT in 4 files); slice-input-budgets6 (least 9.5 ps over); boundary-paths6 (inputs 367.9 ps; outputs 454.9 ps of 588); view-check6; pin-order6; sram-clock-slew6: PASS. slice-input-budgets6-bad; boundary-paths6-bad at 30% shares; hold-census6-bad; checks6-bad; handoff-checks6-bad (pin order; view check; mode SDC); check-floorplan6-bad: each failed as expected (boundary-paths6-bad at 40% had passed)
costs6-1,2026-12-24,75ebf17,both,figures,,,,,,,make cell-counts6 release-figures6 on the six-slice layouts and record runs: slice 28168 placed and 28514 final cells; 4752.5 um2; 1666 LVT; 539 hold buffers; top 22242 placed and 23161 final; 3499.3 um2; 2718 LVT; 555 hold buffers (169 on slice inputs); power slice 57.600 mW (leakage 1.036; clock 1.195; logic 3.949); top 363.246 (own cells 17.644; clock 2.304; leakage 0.006)
e8-verify-2,2026-12-24,75ebf17,both,gds,,,,,,,make slice-final then make top-final tcpnorm-views THREADS=8 with every flow change of release 1.4: GDS of both eight-slice levels byte-equal to build-14-3
survivors6-1,2026-12-24,44143dc,both,bench,,,,,,,make survivor-tests: both parts PASS (2 min 12 s); make survivor-tests-bad: stage1_gate_open; low_full_inverted; slice5_sram_bit32_low; acknowledge_reset_high; state_s9_pass_ignored each failed as required (4 min 58 s)
ci-dry-run-11,2026-12-24,a11ebc0,both,ci,,,,,,,.ci/run in a clean checkout with an empty HOME: 36 passed; 0 failed (the six-slice static; placement; early and floorplan steps added); 2720 s
ci-dry-run-12,2026-12-24,b05a467,both,ci,,,,,,,.ci/run in a clean checkout with an empty HOME after the survivor bench's state gate checks: 36 passed; 0 failed; 3012 s
slice6-release-1,2026-12-24,e488104,tcpnorm6_slice,signoff,177.3,0,0.7,,0,4752.53,whole run of signoff/tcpnorm6_slice.toml with --release on the layouts of slice6-signoff-2: SIGNOFF PASS 29 checks; record item equal to runs/signoff.csv
top6-release-1,2026-12-24,e488104,tcpnorm6,signoff,163.8,0,5.2,,0,3499.3,whole run of signoff/tcpnorm6.toml with --release on the layouts of top6-signoff-2 (the final DEF's region members in another order; the same sets): SIGNOFF PASS 30 checks; record item equal to runs/signoff.csv; levels reads build/signoff/tcpnorm6_slice.full/report.json
