name,figure,value
prstx,bench_full_end_ns,10112.5
prstx,bench_full_start_ns,2403.81
prstx,bench_idle_end_ns,14195.5
prstx,bench_idle_start_ns,10676.1
prstx,bench_loop_latency_div4_cycles,12
prstx,bench_samples_per_cycle,1
prstx,bench_update_latency_cycles,3
prstx,bench_update_spread_cycles,0
prstx,cell_area_um2,4801.14
prstx,core_area_um2,45148.1
prstx,die_area_um2,47018.1
prstx,excepted_endpoints,1264
prstx,exceptions,14
prstx,hold_slack_ns,0.010523
prstx,max_delays_ns,10.941
prstx,period_ns,0.941
prstx,power_mw,55.4665
prstx,setup_slack_ns,0.116959
prstx,synth_cells,29037
prstx,timed_endpoints,25502
prstx,wire_length_um,276225
prstx_eco,bench_full_end_ns,10112.5
prstx_eco,bench_full_start_ns,2403.81
prstx_eco,bench_idle_end_ns,14195.5
prstx_eco,bench_idle_start_ns,10676.1
prstx_eco,bench_loop_latency_div4_cycles,12
prstx_eco,bench_samples_per_cycle,1
prstx_eco,bench_update_latency_cycles,3
prstx_eco,bench_update_spread_cycles,0
prstx_eco,cell_area_um2,4736.5
prstx_eco,core_area_um2,45148.1
prstx_eco,die_area_um2,47018.1
prstx_eco,excepted_endpoints,1288
prstx_eco,exceptions,14
prstx_eco,hold_slack_ns,0.009116
prstx_eco,max_delays_ns,10.941
prstx_eco,period_ns,0.941
prstx_eco,power_mw,55.0263
prstx_eco,setup_slack_ns,0.091626
prstx_eco,synth_cells,28785
prstx_eco,timed_endpoints,25212
prstx_eco,wire_length_um,277768
prstx_lane,bench_full_end_ns,10112.5
prstx_lane,bench_full_start_ns,2403.81
prstx_lane,bench_idle_end_ns,14195.5
prstx_lane,bench_idle_start_ns,10676.1
prstx_lane,bench_loop_latency_div4_cycles,12
prstx_lane,bench_samples_per_cycle,1
prstx_lane,bench_update_latency_cycles,3
prstx_lane,bench_update_spread_cycles,0
prstx_lane,cell_area_um2,3497.61
prstx_lane,core_area_um2,5486.75
prstx_lane,die_area_um2,5832
prstx_lane,excepted_endpoints,8
prstx_lane,exceptions,5
prstx_lane,hold_slack_ns,0.01162
prstx_lane,period_ns,0.941
prstx_lane,power_mw,4.3369
prstx_lane,setup_slack_ns,0.065369
prstx_lane,synth_cells,20945
prstx_lane,timed_endpoints,13352
prstx_lane,wire_length_um,72243.2
