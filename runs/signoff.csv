name,figure,value
sarez_scc,bench_cycles,86232
sarez_scc,bench_graded_end_ns,553030
sarez_scc,bench_graded_start_ns,268593
sarez_scc,bench_latency_cycles,23
sarez_scc,bench_pixels_per_clock,1
sarez_scc,cell_area_um2,599950
sarez_scc,core_area_um2,2.22432e+06
sarez_scc,die_area_um2,2.28907e+06
sarez_scc,die_aspect_ratio,2.00034
sarez_scc,excepted_endpoints,214
sarez_scc,exceptions,12
sarez_scc,hold_slack_ns,0.050324
sarez_scc,latency_spread_cycles,0
sarez_scc,max_delays_ns,46.734
sarez_scc,period_ns,6.734
sarez_scc,power_mw,52.4546
sarez_scc,setup_slack_ns,0.094988
sarez_scc,synth_cells,38956
sarez_scc,timed_endpoints,15970
sarez_scc,wire_length_um,2.04063e+06
sarez_scc_eco,bench_cycles,86232
sarez_scc_eco,bench_graded_end_ns,553030
sarez_scc_eco,bench_graded_start_ns,268593
sarez_scc_eco,bench_latency_cycles,23
sarez_scc_eco,bench_pixels_per_clock,1
sarez_scc_eco,cell_area_um2,599432
sarez_scc_eco,core_area_um2,2.22432e+06
sarez_scc_eco,die_area_um2,2.28907e+06
sarez_scc_eco,die_aspect_ratio,2.00034
sarez_scc_eco,eco_cells_added_moved,227
sarez_scc_eco,eco_latency_cycles,23
sarez_scc_eco,excepted_endpoints,214
sarez_scc_eco,exceptions,12
sarez_scc_eco,hold_slack_ns,0.045558
sarez_scc_eco,latency_spread_cycles,0
sarez_scc_eco,max_delays_ns,46.734
sarez_scc_eco,period_ns,6.734
sarez_scc_eco,power_mw,52.4592
sarez_scc_eco,setup_slack_ns,0.067111
sarez_scc_eco,synth_cells,38772
sarez_scc_eco,timed_endpoints,15974
sarez_scc_eco,wire_length_um,2.04404e+06
