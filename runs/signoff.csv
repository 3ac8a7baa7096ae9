name,figure,value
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
