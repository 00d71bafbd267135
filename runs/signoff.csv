name,figure,value
sic_column,bench_activity_end_ns,50495
sic_column,bench_activity_start_ns,421
sic_column,bench_latency_cycles,10
sic_column,bench_symbol_cycles,24488
sic_column,cell_area_um2,6654.56
sic_column,core_area_um2,21665.2
sic_column,die_area_um2,44470.6
sic_column,excepted_endpoints,0
sic_column,exceptions,2
sic_column,hold_slack_ns,0.01202
sic_column,period_ns,1.01725
sic_column,power_mw,85.1961
sic_column,setup_slack_ns,0.032755
sic_column,synth_cells,31640
sic_column,timed_endpoints,37986
sic_column,wire_length_um,488116
sic_top,bench_activity_end_ns,50495
sic_top,bench_activity_start_ns,421
sic_top,bench_latency_cycles,10
sic_top,bench_symbol_cycles,24488
sic_top,cell_area_um2,5694.22
sic_top,core_area_um2,41134.3
sic_top,die_area_um2,426685
sic_top,excepted_endpoints,1544
sic_top,exceptions,11
sic_top,hold_slack_ns,0.011869
sic_top,max_delays_ns,13.5173
sic_top,period_ns,1.01725
sic_top,power_mw,717.065
sic_top,setup_slack_ns,0.040816
sic_top,synth_cells,19846
sic_top,timed_endpoints,35207
sic_top,wire_length_um,1.11673e+06
