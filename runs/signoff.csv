name,figure,value
sarez_scc,bench_cycles,86232
sarez_scc,bench_graded_end_ns,553030
sarez_scc,bench_graded_start_ns,268593
sarez_scc,bench_latency_cycles,23
sarez_scc,bench_pixels_per_clock,1
sarez_scc,cell_area_um2,609183
sarez_scc,core_area_um2,2.22432e+06
sarez_scc,die_area_um2,2.28907e+06
sarez_scc,die_aspect_ratio,2.00034
sarez_scc,excepted_endpoints,274
sarez_scc,exceptions,14
sarez_scc,hold_slack_ns,0.05866
sarez_scc,latency_spread_cycles,0
sarez_scc,max_delays_ns,46.734
sarez_scc,multicycles,5
sarez_scc,period_ns,6.734
sarez_scc,power_mw,53.2156
sarez_scc,setup_slack_ns,0.09024
sarez_scc,synth_cells,38845
sarez_scc,timed_endpoints,16038
sarez_scc,wire_length_um,2.04715e+06
sarez_scc_eco,bench_cycles,86232
sarez_scc_eco,bench_graded_end_ns,553030
sarez_scc_eco,bench_graded_start_ns,268593
sarez_scc_eco,bench_latency_cycles,23
sarez_scc_eco,bench_pixels_per_clock,1
sarez_scc_eco,cell_area_um2,609092
sarez_scc_eco,core_area_um2,2.22432e+06
sarez_scc_eco,die_area_um2,2.28907e+06
sarez_scc_eco,die_aspect_ratio,2.00034
sarez_scc_eco,eco_cells_added_moved,248
sarez_scc_eco,eco_latency_cycles,23
sarez_scc_eco,excepted_endpoints,274
sarez_scc_eco,exceptions,14
sarez_scc_eco,hold_slack_ns,0.058523
sarez_scc_eco,latency_spread_cycles,0
sarez_scc_eco,max_delays_ns,46.734
sarez_scc_eco,multicycles,5
sarez_scc_eco,period_ns,6.734
sarez_scc_eco,power_mw,53.2185
sarez_scc_eco,setup_slack_ns,0.014015
sarez_scc_eco,synth_cells,39851
sarez_scc_eco,timed_endpoints,16042
sarez_scc_eco,wire_length_um,2.05169e+06
sarez_scc_eco_metal,bench_cycles,86232
sarez_scc_eco_metal,bench_graded_end_ns,553030
sarez_scc_eco_metal,bench_graded_start_ns,268593
sarez_scc_eco_metal,bench_latency_cycles,23
sarez_scc_eco_metal,bench_pixels_per_clock,1
sarez_scc_eco_metal,cell_area_um2,609183
sarez_scc_eco_metal,core_area_um2,2.22432e+06
sarez_scc_eco_metal,die_area_um2,2.28907e+06
sarez_scc_eco_metal,die_aspect_ratio,2.00034
sarez_scc_eco_metal,eco_cells_added_moved,0
sarez_scc_eco_metal,eco_latency_cycles,23
sarez_scc_eco_metal,excepted_endpoints,274
sarez_scc_eco_metal,exceptions,14
sarez_scc_eco_metal,hold_slack_ns,0.058607
sarez_scc_eco_metal,latency_spread_cycles,0
sarez_scc_eco_metal,max_delays_ns,46.734
sarez_scc_eco_metal,multicycles,5
sarez_scc_eco_metal,period_ns,6.734
sarez_scc_eco_metal,power_mw,53.2682
sarez_scc_eco_metal,setup_slack_ns,-0.708711
sarez_scc_eco_metal,synth_cells,39851
sarez_scc_eco_metal,timed_endpoints,16040
sarez_scc_eco_metal,wire_length_um,2.06454e+06
