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
