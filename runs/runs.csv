run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,notes
top-place-1,08b1288,sic_top,placed,-194.4,-2279.7,23.0,,,4947,31921,88,"slow corner, ideal clocks; partition views made from its placed database before its clock tree (estimate); worst: partition scan_out to scan_out pins, u_mon.square to beat_power"
