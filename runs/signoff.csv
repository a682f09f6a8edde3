name,figure,value
cde_slice,bench_edge_taps,4
cde_slice,bench_latency_cycles,115
cde_slice,bench_samples_per_block,44
cde_slice,bench_traffic_end_ns,1798
cde_slice,bench_traffic_start_ns,1231
cde_slice,cell_area_um2,7655.64
cde_slice,core_area_um2,15808.2
cde_slice,die_area_um2,16998.7
cde_slice,excepted_endpoints,316
cde_slice,exceptions,14
cde_slice,hold_slack_ns,0.010586
cde_slice,max_delays_ns,0.888889
cde_slice,period_ns,0.888889
cde_slice,power_mw,76.4378
cde_slice,setup_slack_ns,0.013939
cde_slice,synth_cells,41981
cde_slice,throughput_vs_taps,48
cde_slice,timed_endpoints,39898
cde_slice,wire_length_um,216953
cde_slice_1g25,bench_edge_taps,4
cde_slice_1g25,bench_latency_cycles,115
cde_slice_1g25,bench_samples_per_block,44
cde_slice_1g25,bench_traffic_end_ns,1742
cde_slice_1g25,bench_traffic_start_ns,1231
cde_slice_1g25,cell_area_um2,8193.33
cde_slice_1g25,core_area_um2,15808.2
cde_slice_1g25,die_area_um2,16998.7
cde_slice_1g25,excepted_endpoints,328
cde_slice_1g25,exceptions,14
cde_slice_1g25,hold_slack_ns,0.008021
cde_slice_1g25,max_delays_ns,0.8
cde_slice_1g25,period_ns,0.8
cde_slice_1g25,power_mw,88.0982
cde_slice_1g25,setup_slack_ns,0.013563
cde_slice_1g25,synth_cells,44686
cde_slice_1g25,throughput_vs_taps,48
cde_slice_1g25,timed_endpoints,40106
cde_slice_1g25,wire_length_um,224878
cde_slice_1g25_eco2,bench_edge_taps,4
cde_slice_1g25_eco2,bench_latency_cycles,115
cde_slice_1g25_eco2,bench_samples_per_block,44
cde_slice_1g25_eco2,bench_traffic_end_ns,1742
cde_slice_1g25_eco2,bench_traffic_start_ns,1231
cde_slice_1g25_eco2,cell_area_um2,8193.33
cde_slice_1g25_eco2,core_area_um2,15808.2
cde_slice_1g25_eco2,die_area_um2,16998.7
cde_slice_1g25_eco2,excepted_endpoints,336
cde_slice_1g25_eco2,exceptions,14
cde_slice_1g25_eco2,hold_slack_ns,0.007955
cde_slice_1g25_eco2,max_delays_ns,0.8
cde_slice_1g25_eco2,period_ns,0.8
cde_slice_1g25_eco2,power_mw,88.1234
cde_slice_1g25_eco2,setup_slack_ns,0.013123
cde_slice_1g25_eco2,synth_cells,44706
cde_slice_1g25_eco2,throughput_vs_taps,48
cde_slice_1g25_eco2,timed_endpoints,40120
cde_slice_1g25_eco2,wire_length_um,226948
cde_slice_1g25_lp,bench_edge_taps,4
cde_slice_1g25_lp,bench_latency_cycles,115
cde_slice_1g25_lp,bench_samples_per_block,44
cde_slice_1g25_lp,bench_traffic_end_ns,1742
cde_slice_1g25_lp,bench_traffic_start_ns,1231
cde_slice_1g25_lp,cell_area_um2,7954.78
cde_slice_1g25_lp,core_area_um2,15808.2
cde_slice_1g25_lp,die_area_um2,16998.7
cde_slice_1g25_lp,excepted_endpoints,344
cde_slice_1g25_lp,exceptions,14
cde_slice_1g25_lp,hold_slack_ns,0.007851
cde_slice_1g25_lp,max_delays_ns,0.8
cde_slice_1g25_lp,period_ns,0.8
cde_slice_1g25_lp,power_mw,74.8777
cde_slice_1g25_lp,setup_slack_ns,0.012879
cde_slice_1g25_lp,synth_cells,44464
cde_slice_1g25_lp,throughput_vs_taps,48
cde_slice_1g25_lp,timed_endpoints,40194
cde_slice_1g25_lp,wire_length_um,218441
cde_slice_eco1,bench_edge_taps,4
cde_slice_eco1,bench_latency_cycles,115
cde_slice_eco1,bench_samples_per_block,44
cde_slice_eco1,bench_traffic_end_ns,1813
cde_slice_eco1,bench_traffic_start_ns,1246
cde_slice_eco1,cell_area_um2,7670.06
cde_slice_eco1,core_area_um2,15808.2
cde_slice_eco1,die_area_um2,16998.7
cde_slice_eco1,excepted_endpoints,328
cde_slice_eco1,exceptions,14
cde_slice_eco1,hold_slack_ns,0.010622
cde_slice_eco1,max_delays_ns,0.888889
cde_slice_eco1,period_ns,0.888889
cde_slice_eco1,power_mw,76.4402
cde_slice_eco1,setup_slack_ns,0.013939
cde_slice_eco1,synth_cells,42232
cde_slice_eco1,throughput_vs_taps,48
cde_slice_eco1,timed_endpoints,39930
cde_slice_eco1,wire_length_um,218505
