name,figure,value
sic_column,bench_activity_end_ns,50495
sic_column,bench_activity_start_ns,421
sic_column,bench_latency_cycles,10
sic_column,bench_symbol_cycles,24488
sic_column,cell_area_um2,6488.23
sic_column,core_area_um2,44399.4
sic_column,die_area_um2,44470.6
sic_column,excepted_endpoints,0
sic_column,exceptions,2
sic_column,hold_slack_ns,0.012427
sic_column,period_ns,1.01725
sic_column,power_mw,85.6562
sic_column,setup_slack_ns,0.05308
sic_column,synth_cells,31640
sic_column,timed_endpoints,37986
sic_column,wire_length_um,470606
sic_top,bench_activity_end_ns,50495
sic_top,bench_activity_start_ns,421
sic_top,bench_latency_cycles,10
sic_top,bench_symbol_cycles,24488
sic_top,cell_area_um2,5517.52
sic_top,core_area_um2,41134.3
sic_top,die_area_um2,426685
sic_top,excepted_endpoints,1544
sic_top,exceptions,11
sic_top,hold_slack_ns,0.012052
sic_top,max_delays_ns,13.5173
sic_top,period_ns,1.01725
sic_top,power_mw,720.034
sic_top,setup_slack_ns,0.070551
sic_top,synth_cells,19839
sic_top,timed_endpoints,35207
sic_top,wire_length_um,1.10257e+06
sic_top_eco,bench_activity_end_ns,50495
sic_top_eco,bench_activity_start_ns,421
sic_top_eco,bench_latency_cycles,10
sic_top_eco,bench_symbol_cycles,24488
sic_top_eco,cell_area_um2,5517.52
sic_top_eco,core_area_um2,41134.3
sic_top_eco,die_area_um2,426685
sic_top_eco,eco_disturbed_pct,0
sic_top_eco,excepted_endpoints,1544
sic_top_eco,exceptions,11
sic_top_eco,hold_slack_ns,0.012052
sic_top_eco,max_delays_ns,13.5173
sic_top_eco,period_ns,1.01725
sic_top_eco,power_mw,720.226
sic_top_eco,setup_slack_ns,0.070551
sic_top_eco,synth_cells,19839
sic_top_eco,timed_endpoints,35207
sic_top_eco,wire_length_um,1.11276e+06
