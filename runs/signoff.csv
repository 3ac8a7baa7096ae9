name,figure,value
tcpnorm,bench_cycles,3000
tcpnorm,bench_latency_max_cycles,16
tcpnorm,bench_latency_min_cycles,16
tcpnorm,bench_mheaders_per_s,850.3
tcpnorm,cell_area_um2,4579.24
tcpnorm,core_area_um2,24406.1
tcpnorm,die_area_um2,143245
tcpnorm,excepted_endpoints,1644
tcpnorm,exceptions,8
tcpnorm,hold_slack_ns,0.012285
tcpnorm,latency_spread_cycles,0
tcpnorm,max_delays_ns,1.176
tcpnorm,period_ns,1.176
tcpnorm,power_mw,481.675
tcpnorm,setup_slack_ns,0.056009
tcpnorm,synth_cells,17463
tcpnorm,timed_endpoints,35896
tcpnorm,wire_length_um,1.21688e+06
tcpnorm_slice,bench_cycles,3000
tcpnorm_slice,bench_latency_max_cycles,16
tcpnorm_slice,bench_latency_min_cycles,16
tcpnorm_slice,bench_mheaders_per_s,850.3
tcpnorm_slice,cell_area_um2,5028.19
tcpnorm_slice,core_area_um2,7535.82
tcpnorm_slice,die_area_um2,12649.9
tcpnorm_slice,excepted_endpoints,0
tcpnorm_slice,exceptions,2
tcpnorm_slice,hold_slack_ns,0.006447
tcpnorm_slice,period_ns,1.176
tcpnorm_slice,power_mw,57.5227
tcpnorm_slice,setup_slack_ns,0.102952
tcpnorm_slice,synth_cells,24116
tcpnorm_slice,timed_endpoints,35872
tcpnorm_slice,wire_length_um,195672
