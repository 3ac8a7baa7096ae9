name,figure,value
tcpnorm,bench_cycles,3000
tcpnorm,bench_latency_max_cycles,16
tcpnorm,bench_latency_min_cycles,16
tcpnorm,bench_mheaders_per_s,850.3
tcpnorm,cell_area_um2,4039.27
tcpnorm,core_area_um2,24406.1
tcpnorm,die_area_um2,143245
tcpnorm,excepted_endpoints,1688
tcpnorm,exceptions,8
tcpnorm,hold_slack_ns,0.005233
tcpnorm,latency_spread_cycles,0
tcpnorm,max_delays_ns,1.176
tcpnorm,period_ns,1.176
tcpnorm,power_mw,480.647
tcpnorm,setup_slack_ns,0.03799
tcpnorm,synth_cells,17458
tcpnorm,timed_endpoints,35926
tcpnorm,wire_length_um,1.21035e+06
tcpnorm_slice,bench_cycles,3000
tcpnorm_slice,bench_latency_max_cycles,16
tcpnorm_slice,bench_latency_min_cycles,16
tcpnorm_slice,bench_mheaders_per_s,850.3
tcpnorm_slice,cell_area_um2,4828.63
tcpnorm_slice,core_area_um2,7535.82
tcpnorm_slice,die_area_um2,12649.9
tcpnorm_slice,excepted_endpoints,0
tcpnorm_slice,exceptions,2
tcpnorm_slice,hold_slack_ns,0.000595
tcpnorm_slice,period_ns,1.176
tcpnorm_slice,power_mw,57.4571
tcpnorm_slice,setup_slack_ns,0.07411
tcpnorm_slice,synth_cells,24116
tcpnorm_slice,timed_endpoints,35872
tcpnorm_slice,wire_length_um,194573
