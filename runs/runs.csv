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
