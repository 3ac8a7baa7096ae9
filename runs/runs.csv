run,date,commit,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,area_um2,note
synth-slice-1,2026-12-22,4e68f87,tcpnorm_slice,synthesis,-5.3,-8.7,,,,5897.7,"24,124 cells, 8,395 flops; ideal clocks and fan-out wires, before repair"
synth-top-1,2026-12-22,4e68f87,tcpnorm,synthesis,,,,,,2496,"15,135 cells, 6,336 flops, slice as a black box; flat OR return"
place-slice-1,2026-12-22,bf43f29,tcpnorm_slice,global placement,56.5,0,,0,,,"core 126.9 x 95.9 um, 53.9% at start; global route trial: 0 overflow"
place-slice-2,2026-12-22,dd27724,tcpnorm_slice,global placement,67.5,0,,,,6773,"core widened to 129.8 x 93.7 um for the top's outline"
place-top-1,2026-12-22,uncommitted,tcpnorm,global route,67.8,0,,0,,,"flat OR return: 63.6% of M4+M6 tracks at the middle cut, band check failed"
synth-top-2,2026-12-22,fcd4957,tcpnorm,synthesis,,,,,,,"17,557 cells, 6,336 flops, slice as a black box; OR chain return"
place-top-2,2026-12-22,fcd4957,tcpnorm,global route,51.3,0,,0,,,"OR chain return, 132 um slices: die 568.0 x 252.2 um (2.25:1), 57.2% at the worst cut"
