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
