name,figure,value
raiatea_npu,bench_cycles,19639
raiatea_npu,bench_lane_rate_pct,97.76
raiatea_npu,bench_sparse_lane_rate_pct,92.25
raiatea_npu,cell_area_um2,9611.11
raiatea_npu,core_area_um2,40736.2
raiatea_npu,die_area_um2,40958.4
raiatea_npu,excepted_endpoints,274
raiatea_npu,exceptions,17
raiatea_npu,hold_slack_ns,0.005111
raiatea_npu,max_delays_ns,1.111
raiatea_npu,period_ns,1.111
raiatea_npu,power_mw,47.4845
raiatea_npu,setup_slack_ns,0.027506
raiatea_npu,synth_cells,74694
raiatea_npu,timed_endpoints,51398
raiatea_npu,wire_length_um,437130
raiatea_npu_eco1,bench_cycles,19639
raiatea_npu_eco1,bench_lane_rate_pct,97.76
raiatea_npu_eco1,bench_sparse_lane_rate_pct,92.25
raiatea_npu_eco1,cell_area_um2,9611.89
raiatea_npu_eco1,core_area_um2,40736.2
raiatea_npu_eco1,die_area_um2,40958.4
raiatea_npu_eco1,excepted_endpoints,274
raiatea_npu_eco1,exceptions,17
raiatea_npu_eco1,hold_slack_ns,0.004477
raiatea_npu_eco1,max_delays_ns,1.111
raiatea_npu_eco1,period_ns,1.111
raiatea_npu_eco1,power_mw,47.4843
raiatea_npu_eco1,setup_slack_ns,0.025463
raiatea_npu_eco1,synth_cells,74413
raiatea_npu_eco1,timed_endpoints,51398
raiatea_npu_eco1,wire_length_um,437340
raiatea_npu_eco2,bench_cycles,19639
raiatea_npu_eco2,bench_lane_rate_pct,97.76
raiatea_npu_eco2,bench_sparse_lane_rate_pct,92.25
raiatea_npu_eco2,cell_area_um2,9774.17
raiatea_npu_eco2,core_area_um2,40736.2
raiatea_npu_eco2,die_area_um2,40958.4
raiatea_npu_eco2,excepted_endpoints,274
raiatea_npu_eco2,exceptions,17
raiatea_npu_eco2,hold_slack_ns,0.005371
raiatea_npu_eco2,max_delays_ns,1.111
raiatea_npu_eco2,period_ns,1.111
raiatea_npu_eco2,power_mw,47.4864
raiatea_npu_eco2,setup_slack_ns,0.025572
raiatea_npu_eco2,synth_cells,74468
raiatea_npu_eco2,timed_endpoints,51398
raiatea_npu_eco2,wire_length_um,438296
raiatea_npu_eco3,bench_cycles,19564
raiatea_npu_eco3,bench_even_g_lane_rate_pct,95.52
raiatea_npu_eco3,bench_even_g_unit_cycles_mean,1005
raiatea_npu_eco3,bench_even_g_unit_cycles_worst,1005
raiatea_npu_eco3,bench_lane_rate_pct,98.14
raiatea_npu_eco3,bench_sparse_lane_rate_pct,92.25
raiatea_npu_eco3,cell_area_um2,10069.4
raiatea_npu_eco3,core_area_um2,40736.2
raiatea_npu_eco3,die_area_um2,40958.4
raiatea_npu_eco3,excepted_endpoints,268
raiatea_npu_eco3,exceptions,17
raiatea_npu_eco3,hold_slack_ns,0.000495
raiatea_npu_eco3,max_delays_ns,1.111
raiatea_npu_eco3,period_ns,1.111
raiatea_npu_eco3,power_mw,48.2752
raiatea_npu_eco3,setup_slack_ns,0.007024
raiatea_npu_eco3,synth_cells,76427
raiatea_npu_eco3,timed_endpoints,52835
raiatea_npu_eco3,wire_length_um,476116
raiatea_npu_spares,bench_cycles,19639
raiatea_npu_spares,bench_lane_rate_pct,97.76
raiatea_npu_spares,bench_sparse_lane_rate_pct,92.25
raiatea_npu_spares,cell_area_um2,9774.17
raiatea_npu_spares,core_area_um2,40736.2
raiatea_npu_spares,die_area_um2,40958.4
raiatea_npu_spares,excepted_endpoints,274
raiatea_npu_spares,exceptions,17
raiatea_npu_spares,hold_slack_ns,0.005371
raiatea_npu_spares,max_delays_ns,1.111
raiatea_npu_spares,period_ns,1.111
raiatea_npu_spares,power_mw,47.4859
raiatea_npu_spares,setup_slack_ns,0.025573
raiatea_npu_spares,synth_cells,74413
raiatea_npu_spares,timed_endpoints,51398
raiatea_npu_spares,wire_length_um,438011
