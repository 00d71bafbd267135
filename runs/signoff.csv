name,figure,value
sic_column,bench_activity_end_ns,50495
sic_column,bench_activity_start_ns,421
sic_column,bench_latency_cycles,10
sic_column,bench_symbol_cycles,24488
sic_column,cell_area_um2,6363.11
sic_column,core_area_um2,44399.4
sic_column,die_area_um2,44470.6
sic_column,excepted_endpoints,0
sic_column,exceptions,2
sic_column,hold_slack_ns,0.008288
sic_column,period_ns,1.01725
sic_column,power_mw,54.1062
sic_column,setup_slack_ns,0.048106
sic_column,synth_cells,31602
sic_column,timed_endpoints,38210
sic_column,wire_length_um,486376
sic_column_hs,bench_activity_end_ns,44895
sic_column_hs,bench_activity_start_ns,380
sic_column_hs,bench_latency_cycles,10
sic_column_hs,bench_symbol_cycles,24488
sic_column_hs,cell_area_um2,6470.36
sic_column_hs,core_area_um2,44326.7
sic_column_hs,die_area_um2,44397.8
sic_column_hs,excepted_endpoints,0
sic_column_hs,exceptions,2
sic_column_hs,hold_slack_ns,0.009061
sic_column_hs,period_ns,0.90422
sic_column_hs,power_mw,57.1814
sic_column_hs,setup_slack_ns,0.044287
sic_column_hs,synth_cells,32369
sic_column_hs,timed_endpoints,38210
sic_column_hs,wire_length_um,480614
sic_column_t4,bench_activity_end_ns,67088
sic_column_t4,bench_activity_start_ns,421
sic_column_t4,bench_latency_cycles,10
sic_column_t4,bench_symbol_cycles,32648
sic_column_t4,cell_area_um2,6795.88
sic_column_t4,core_area_um2,55934.7
sic_column_t4,die_area_um2,56015.2
sic_column_t4,excepted_endpoints,0
sic_column_t4,exceptions,2
sic_column_t4,hold_slack_ns,0.007465
sic_column_t4,period_ns,1.01725
sic_column_t4,power_mw,67.727
sic_column_t4,setup_slack_ns,0.047614
sic_column_t4,synth_cells,33709
sic_column_t4,timed_endpoints,42026
sic_column_t4,wire_length_um,614049
sic_top,bench_activity_end_ns,50495
sic_top,bench_activity_start_ns,421
sic_top,bench_latency_cycles,10
sic_top,bench_symbol_cycles,24488
sic_top,cell_area_um2,5096.23
sic_top,core_area_um2,41134.3
sic_top,die_area_um2,426685
sic_top,excepted_endpoints,1548
sic_top,exceptions,11
sic_top,hold_slack_ns,0.011596
sic_top,max_delays_ns,13.5173
sic_top,period_ns,1.01725
sic_top,power_mw,467.179
sic_top,setup_slack_ns,0.047288
sic_top,synth_cells,14889
sic_top,timed_endpoints,35543
sic_top,wire_length_um,1.12421e+06
sic_top_eco,bench_activity_end_ns,50495
sic_top_eco,bench_activity_start_ns,421
sic_top_eco,bench_latency_cycles,10
sic_top_eco,bench_symbol_cycles,24488
sic_top_eco,cell_area_um2,5096.23
sic_top_eco,core_area_um2,41134.3
sic_top_eco,die_area_um2,426685
sic_top_eco,eco_disturbed_pct,0
sic_top_eco,excepted_endpoints,1548
sic_top_eco,exceptions,11
sic_top_eco,hold_slack_ns,0.011596
sic_top_eco,max_delays_ns,13.5173
sic_top_eco,period_ns,1.01725
sic_top_eco,power_mw,467.402
sic_top_eco,setup_slack_ns,0.047288
sic_top_eco,synth_cells,14889
sic_top_eco,timed_endpoints,35543
sic_top_eco,wire_length_um,1.13441e+06
sic_top_eco2,bench_activity_end_ns,50495
sic_top_eco2,bench_activity_start_ns,421
sic_top_eco2,bench_latency_cycles,10
sic_top_eco2,bench_symbol_cycles,24488
sic_top_eco2,cell_area_um2,5096.23
sic_top_eco2,core_area_um2,41134.3
sic_top_eco2,die_area_um2,426685
sic_top_eco2,eco_changed_cells,0
sic_top_eco2,excepted_endpoints,1548
sic_top_eco2,exceptions,11
sic_top_eco2,hold_slack_ns,0.011596
sic_top_eco2,max_delays_ns,13.5173
sic_top_eco2,period_ns,1.01725
sic_top_eco2,power_mw,467.407
sic_top_eco2,setup_slack_ns,0.047288
sic_top_eco2,synth_cells,14914
sic_top_eco2,timed_endpoints,35559
sic_top_eco2,wire_length_um,1.13544e+06
sic_top_hs,bench_activity_end_ns,44895
sic_top_hs,bench_activity_start_ns,380
sic_top_hs,bench_latency_cycles,10
sic_top_hs,bench_symbol_cycles,24488
sic_top_hs,cell_area_um2,5024.71
sic_top_hs,core_area_um2,41117.9
sic_top_hs,die_area_um2,426517
sic_top_hs,excepted_endpoints,1629
sic_top_hs,exceptions,13
sic_top_hs,hold_slack_ns,0.010496
sic_top_hs,max_delays_ns,13.4042
sic_top_hs,period_ns,0.90422
sic_top_hs,power_mw,495.748
sic_top_hs,setup_slack_ns,0.047034
sic_top_hs,synth_cells,14981
sic_top_hs,timed_endpoints,35543
sic_top_hs,wire_length_um,1.12296e+06
sic_top_t4,bench_activity_end_ns,67088
sic_top_t4,bench_activity_start_ns,421
sic_top_t4,bench_latency_cycles,10
sic_top_t4,bench_symbol_cycles,32648
sic_top_t4,cell_area_um2,5289.86
sic_top_t4,core_area_um2,46343.4
sic_top_t4,die_area_um2,528246
sic_top_t4,excepted_endpoints,1548
sic_top_t4,exceptions,11
sic_top_t4,hold_slack_ns,0.011701
sic_top_t4,max_delays_ns,13.5173
sic_top_t4,period_ns,1.01725
sic_top_t4,power_mw,580.128
sic_top_t4,setup_slack_ns,0.015498
sic_top_t4,synth_cells,15071
sic_top_t4,timed_endpoints,35671
sic_top_t4,wire_length_um,1.51509e+06
