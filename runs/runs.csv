run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,notes
top-place-1,08b1288,sic_top,placed,-194.4,-2279.7,23.0,,,4947,31921,88,"slow corner, ideal clocks; partition views made from its placed database before its clock tree (estimate); worst: partition scan_out to scan_out pins, u_mon.square to beat_power"
top-place-2,0af8236,sic_top,placed,-195.6,-6786.1,23.0,142,,4951,32721,88,"spine M5 and M6 straps at 5.4 um; own drop estimate 1.99% (80 mW a partition, bumps 36 um, every other one per rail); trial global route 142 tracks over on 138 edges, all with free tracks; partition views from its placed database (estimate)"
