name,figure,value
tcpnorm,bench_cycles,3000
tcpnorm,bench_latency_max_cycles,16
tcpnorm,bench_latency_min_cycles,16
tcpnorm,bench_mheaders_per_s,850.3
tcpnorm,cell_area_um2,4302.25
tcpnorm,core_area_um2,24406.1
tcpnorm,die_area_um2,143245
tcpnorm,excepted_endpoints,1704
tcpnorm,exceptions,8
tcpnorm,hold_slack_ns,0.002977
tcpnorm,latency_spread_cycles,0
tcpnorm,max_delays_ns,1.176
tcpnorm,period_ns,1.176
tcpnorm,power_mw,480.597
tcpnorm,setup_slack_ns,0.170113
tcpnorm,synth_cells,18642
tcpnorm,timed_endpoints,36486
tcpnorm,wire_length_um,1.20714e+06
tcpnorm6,bench_cycles,3000
tcpnorm6,bench_latency_max_cycles,16
tcpnorm6,bench_latency_min_cycles,16
tcpnorm6,bench_mheaders_per_s,850.3
tcpnorm6,cell_area_um2,3531.71
tcpnorm6,core_area_um2,21151.4
tcpnorm6,die_area_um2,111152
tcpnorm6,excepted_endpoints,1704
tcpnorm6,exceptions,8
tcpnorm6,hold_slack_ns,0.004629
tcpnorm6,latency_spread_cycles,0
tcpnorm6,max_delays_ns,1.176
tcpnorm6,period_ns,1.176
tcpnorm6,power_mw,363.958
tcpnorm6,setup_slack_ns,0.173808
tcpnorm6,synth_cells,15375
tcpnorm6,timed_endpoints,29696
tcpnorm6,wire_length_um,990504
tcpnorm6_slice,bench_cycles,3000
tcpnorm6_slice,bench_latency_max_cycles,16
tcpnorm6_slice,bench_latency_min_cycles,16
tcpnorm6_slice,bench_mheaders_per_s,850.3
tcpnorm6_slice,cell_area_um2,4871.43
tcpnorm6_slice,core_area_um2,12215.7
tcpnorm6_slice,die_area_um2,12722.6
tcpnorm6_slice,excepted_endpoints,0
tcpnorm6_slice,exceptions,2
tcpnorm6_slice,hold_slack_ns,0.003811
tcpnorm6_slice,period_ns,1.176
tcpnorm6_slice,power_mw,57.7012
tcpnorm6_slice,setup_slack_ns,0.148519
tcpnorm6_slice,synth_cells,25069
tcpnorm6_slice,timed_endpoints,36400
tcpnorm6_slice,wire_length_um,222610
tcpnorm_950,bench_cycles,3000
tcpnorm_950,bench_latency_max_cycles,16
tcpnorm_950,bench_latency_min_cycles,16
tcpnorm_950,bench_mheaders_per_s,950.6
tcpnorm_950,cell_area_um2,4302.25
tcpnorm_950,core_area_um2,24406.1
tcpnorm_950,die_area_um2,143245
tcpnorm_950,excepted_endpoints,1704
tcpnorm_950,exceptions,8
tcpnorm_950,hold_slack_ns,0.002977
tcpnorm_950,latency_spread_cycles,0
tcpnorm_950,max_delays_ns,1.052
tcpnorm_950,period_ns,1.052
tcpnorm_950,power_mw,535.673
tcpnorm_950,setup_slack_ns,0.046113
tcpnorm_950,synth_cells,18642
tcpnorm_950,timed_endpoints,36486
tcpnorm_950,wire_length_um,1.20714e+06
tcpnorm_eco,bench_cycles,3000
tcpnorm_eco,bench_latency_max_cycles,16
tcpnorm_eco,bench_latency_min_cycles,16
tcpnorm_eco,bench_mheaders_per_s,850.3
tcpnorm_eco,cell_area_um2,4333.54
tcpnorm_eco,core_area_um2,24406.1
tcpnorm_eco,die_area_um2,143245
tcpnorm_eco,excepted_endpoints,1688
tcpnorm_eco,exceptions,8
tcpnorm_eco,hold_slack_ns,0.000853
tcpnorm_eco,latency_spread_cycles,0
tcpnorm_eco,max_delays_ns,1.176
tcpnorm_eco,period_ns,1.176
tcpnorm_eco,power_mw,479.586
tcpnorm_eco,setup_slack_ns,0.179344
tcpnorm_eco,synth_cells,18586
tcpnorm_eco,timed_endpoints,36446
tcpnorm_eco,wire_length_um,1.19917e+06
tcpnorm_eco_950,bench_cycles,3000
tcpnorm_eco_950,bench_latency_max_cycles,16
tcpnorm_eco_950,bench_latency_min_cycles,16
tcpnorm_eco_950,bench_mheaders_per_s,950.6
tcpnorm_eco_950,cell_area_um2,4333.54
tcpnorm_eco_950,core_area_um2,24406.1
tcpnorm_eco_950,die_area_um2,143245
tcpnorm_eco_950,excepted_endpoints,1688
tcpnorm_eco_950,exceptions,8
tcpnorm_eco_950,hold_slack_ns,0.000853
tcpnorm_eco_950,latency_spread_cycles,0
tcpnorm_eco_950,max_delays_ns,1.052
tcpnorm_eco_950,period_ns,1.052
tcpnorm_eco_950,power_mw,534.549
tcpnorm_eco_950,setup_slack_ns,0.055344
tcpnorm_eco_950,synth_cells,18586
tcpnorm_eco_950,timed_endpoints,36446
tcpnorm_eco_950,wire_length_um,1.19917e+06
tcpnorm_slice,bench_cycles,3000
tcpnorm_slice,bench_latency_max_cycles,16
tcpnorm_slice,bench_latency_min_cycles,16
tcpnorm_slice,bench_mheaders_per_s,850.3
tcpnorm_slice,cell_area_um2,4799.07
tcpnorm_slice,core_area_um2,7500.77
tcpnorm_slice,die_area_um2,12649.9
tcpnorm_slice,excepted_endpoints,0
tcpnorm_slice,exceptions,2
tcpnorm_slice,hold_slack_ns,0.00254
tcpnorm_slice,period_ns,1.176
tcpnorm_slice,power_mw,57.4276
tcpnorm_slice,setup_slack_ns,0.157433
tcpnorm_slice,synth_cells,25069
tcpnorm_slice,timed_endpoints,36400
tcpnorm_slice,wire_length_um,211949
tcpnorm_slice_950,bench_cycles,3000
tcpnorm_slice_950,bench_latency_max_cycles,16
tcpnorm_slice_950,bench_latency_min_cycles,16
tcpnorm_slice_950,bench_mheaders_per_s,950.6
tcpnorm_slice_950,cell_area_um2,4799.07
tcpnorm_slice_950,core_area_um2,7500.77
tcpnorm_slice_950,die_area_um2,12649.9
tcpnorm_slice_950,excepted_endpoints,0
tcpnorm_slice_950,exceptions,2
tcpnorm_slice_950,hold_slack_ns,0.00254
tcpnorm_slice_950,period_ns,1.052
tcpnorm_slice_950,power_mw,64.0304
tcpnorm_slice_950,setup_slack_ns,0.033433
tcpnorm_slice_950,synth_cells,25069
tcpnorm_slice_950,timed_endpoints,36400
tcpnorm_slice_950,wire_length_um,211949
tcpnorm_slice_eco,bench_cycles,3000
tcpnorm_slice_eco,bench_latency_max_cycles,16
tcpnorm_slice_eco,bench_latency_min_cycles,16
tcpnorm_slice_eco,bench_mheaders_per_s,850.3
tcpnorm_slice_eco,cell_area_um2,4725.36
tcpnorm_slice_eco,core_area_um2,7500.77
tcpnorm_slice_eco,die_area_um2,12649.9
tcpnorm_slice_eco,excepted_endpoints,0
tcpnorm_slice_eco,exceptions,2
tcpnorm_slice_eco,hold_slack_ns,0.002355
tcpnorm_slice_eco,period_ns,1.176
tcpnorm_slice_eco,power_mw,57.343
tcpnorm_slice_eco,setup_slack_ns,0.164354
tcpnorm_slice_eco,synth_cells,24372
tcpnorm_slice_eco,timed_endpoints,35886
tcpnorm_slice_eco,wire_length_um,200973
tcpnorm_slice_eco_950,bench_cycles,3000
tcpnorm_slice_eco_950,bench_latency_max_cycles,16
tcpnorm_slice_eco_950,bench_latency_min_cycles,16
tcpnorm_slice_eco_950,bench_mheaders_per_s,950.6
tcpnorm_slice_eco_950,cell_area_um2,4725.36
tcpnorm_slice_eco_950,core_area_um2,7500.77
tcpnorm_slice_eco_950,die_area_um2,12649.9
tcpnorm_slice_eco_950,excepted_endpoints,0
tcpnorm_slice_eco_950,exceptions,2
tcpnorm_slice_eco_950,hold_slack_ns,0.002355
tcpnorm_slice_eco_950,period_ns,1.052
tcpnorm_slice_eco_950,power_mw,63.9358
tcpnorm_slice_eco_950,setup_slack_ns,0.040354
tcpnorm_slice_eco_950,synth_cells,24372
tcpnorm_slice_eco_950,timed_endpoints,35886
tcpnorm_slice_eco_950,wire_length_um,200973
