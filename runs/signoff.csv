name,figure,value
sic_column,bench_activity_end_ns,50495
sic_column,bench_activity_start_ns,421
sic_column,bench_latency_cycles,10
sic_column,bench_symbol_cycles,24488
sic_column,cell_area_um2,6326.38
sic_column,core_area_um2,44399.4
sic_column,die_area_um2,44470.6
sic_column,excepted_endpoints,0
sic_column,exceptions,2
sic_column,hold_slack_ns,0.009273
sic_column,period_ns,1.01725
sic_column,power_mw,53.8016
sic_column,setup_slack_ns,0.047737
sic_column,synth_cells,31490
sic_column,timed_endpoints,38222
sic_column,wire_length_um,481334
sic_column_hs,bench_activity_end_ns,44895
sic_column_hs,bench_activity_start_ns,380
sic_column_hs,bench_latency_cycles,10
sic_column_hs,bench_symbol_cycles,24488
sic_column_hs,cell_area_um2,6441.15
sic_column_hs,core_area_um2,44326.7
sic_column_hs,die_area_um2,44397.8
sic_column_hs,excepted_endpoints,0
sic_column_hs,exceptions,2
sic_column_hs,hold_slack_ns,0.008265
sic_column_hs,period_ns,0.90422
sic_column_hs,power_mw,56.239
sic_column_hs,setup_slack_ns,0.038285
sic_column_hs,synth_cells,32247
sic_column_hs,timed_endpoints,38222
sic_column_hs,wire_length_um,477358
sic_column_t4,bench_activity_end_ns,67088
sic_column_t4,bench_activity_start_ns,421
sic_column_t4,bench_latency_cycles,10
sic_column_t4,bench_symbol_cycles,32648
sic_column_t4,cell_area_um2,6786.6
sic_column_t4,core_area_um2,55934.7
sic_column_t4,die_area_um2,56015.2
sic_column_t4,excepted_endpoints,0
sic_column_t4,exceptions,2
sic_column_t4,hold_slack_ns,0.006853
sic_column_t4,period_ns,1.01725
sic_column_t4,power_mw,67.7687
sic_column_t4,setup_slack_ns,0.057202
sic_column_t4,synth_cells,33587
sic_column_t4,timed_endpoints,42038
sic_column_t4,wire_length_um,638164
sic_top,bench_activity_end_ns,50495
sic_top,bench_activity_start_ns,421
sic_top,bench_latency_cycles,10
sic_top,bench_symbol_cycles,24488
sic_top,cell_area_um2,5018.04
sic_top,core_area_um2,41134.3
sic_top,die_area_um2,426685
sic_top,excepted_endpoints,1548
sic_top,exceptions,11
sic_top,hold_slack_ns,0.011676
sic_top,max_delays_ns,13.5173
sic_top,period_ns,1.01725
sic_top,power_mw,464.654
sic_top,setup_slack_ns,0.045065
sic_top,synth_cells,14970
sic_top,timed_endpoints,35545
sic_top,wire_length_um,1.14633e+06
sic_top_eco,bench_activity_end_ns,50495
sic_top_eco,bench_activity_start_ns,421
sic_top_eco,bench_latency_cycles,10
sic_top_eco,bench_symbol_cycles,24488
sic_top_eco,cell_area_um2,5004.98
sic_top_eco,core_area_um2,41134.3
sic_top_eco,die_area_um2,426685
sic_top_eco,eco_disturbed_pct,0
sic_top_eco,excepted_endpoints,1548
sic_top_eco,exceptions,11
sic_top_eco,hold_slack_ns,0.011676
sic_top_eco,max_delays_ns,13.5173
sic_top_eco,period_ns,1.01725
sic_top_eco,power_mw,464.86
sic_top_eco,setup_slack_ns,0.04625
sic_top_eco,synth_cells,14970
sic_top_eco,timed_endpoints,35545
sic_top_eco,wire_length_um,1.15647e+06
sic_top_eco2,bench_activity_end_ns,50495
sic_top_eco2,bench_activity_start_ns,421
sic_top_eco2,bench_latency_cycles,10
sic_top_eco2,bench_symbol_cycles,24488
sic_top_eco2,cell_area_um2,5245.78
sic_top_eco2,core_area_um2,41134.3
sic_top_eco2,die_area_um2,426685
sic_top_eco2,eco_changed_cells,0
sic_top_eco2,excepted_endpoints,1548
sic_top_eco2,exceptions,11
sic_top_eco2,hold_slack_ns,0.011866
sic_top_eco2,max_delays_ns,13.5173
sic_top_eco2,period_ns,1.01725
sic_top_eco2,power_mw,465.794
sic_top_eco2,setup_slack_ns,0.05309
sic_top_eco2,synth_cells,14984
sic_top_eco2,timed_endpoints,35561
sic_top_eco2,wire_length_um,1.14461e+06
sic_top_hs,bench_activity_end_ns,44895
sic_top_hs,bench_activity_start_ns,380
sic_top_hs,bench_latency_cycles,10
sic_top_hs,bench_symbol_cycles,24488
sic_top_hs,cell_area_um2,5301.61
sic_top_hs,core_area_um2,41117.9
sic_top_hs,die_area_um2,426517
sic_top_hs,excepted_endpoints,1629
sic_top_hs,exceptions,13
sic_top_hs,hold_slack_ns,0.011784
sic_top_hs,max_delays_ns,13.4042
sic_top_hs,period_ns,0.90422
sic_top_hs,power_mw,490.046
sic_top_hs,setup_slack_ns,0.018233
sic_top_hs,synth_cells,15069
sic_top_hs,timed_endpoints,35545
sic_top_hs,wire_length_um,1.14337e+06
sic_top_t4,bench_activity_end_ns,67088
sic_top_t4,bench_activity_start_ns,421
sic_top_t4,bench_latency_cycles,10
sic_top_t4,bench_symbol_cycles,32648
sic_top_t4,cell_area_um2,5294.46
sic_top_t4,core_area_um2,46343.4
sic_top_t4,die_area_um2,528246
sic_top_t4,excepted_endpoints,1548
sic_top_t4,exceptions,11
sic_top_t4,hold_slack_ns,0.011884
sic_top_t4,max_delays_ns,13.5173
sic_top_t4,period_ns,1.01725
sic_top_t4,power_mw,579.765
sic_top_t4,setup_slack_ns,0.01218
sic_top_t4,synth_cells,15010
sic_top_t4,timed_endpoints,35673
sic_top_t4,wire_length_um,1.51932e+06
