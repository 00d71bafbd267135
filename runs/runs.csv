run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,utilization_pct,notes
top-place-1,08b1288,sic_top,placed,-194.4,-2279.7,23.0,,,4947,31921,88,"slow corner, ideal clocks; partition views made from its placed database before its clock tree (estimate); worst: partition scan_out to scan_out pins, u_mon.square to beat_power"
top-place-2,0af8236,sic_top,placed,-195.6,-6786.1,23.0,142,,4951,32721,88,"spine M5 and M6 straps at 5.4 um; own drop estimate 1.99% (80 mW a partition, bumps 36 um, every other one per rail); trial global route 142 tracks over on 138 edges, all with free tracks; partition views from its placed database (estimate)"
column-budget-wire,15b2446,sic_column,budget,,,,,,,,,spine-to-pin paths of 250 um: worst arrival 275.6 ps (M4 bare) and setup 36.7 ps; port budgets set at 35%
column-place-0,675f77e,sic_column,placed,0,0,-8.9,,,6917,44255,51.16,partition RTL from the working tree before its first commit; growth allowance 12% gave 51.2%; set to 7%
column-place-1,15b2446,sic_column,placed,0,0,-3.9,,,6865.0,44209,51.70,worst setup slack +16.5 ps at ideal clocks; SLVT 6.6%; equivalence and floorplan check pass; early signoff PARTIAL with nothing failed
column-fault-endpoint,15b2446,sic_column,place,,,,,,,,,deliberate fault: st_* without output delay; global placement stopped on check_setup (expected)
column-fault-query,15b2446,sic_column,place,,,,,,,,,deliberate fault: get_ports basis_* in the SDC; stopped at read_sdc (expected)
column-fault-macro,15b2446,sic_column,place,,,,,,,,,deliberate fault: one SRAM turned R180; stopped on the macro check (expected)
column-fault-supply,15b2446,sic_column,place,,,,,,,,,deliberate fault: one VDD pin opened; stopped on the supply check (expected)
column-place-2,8693219,sic_column,placed,0,0,-4.3,,,6812.2,43802,51.59,"grid before pins: all 50 VSS straps on M5 kept, own drop estimate 0.21%; chains end near the scan pins; worst setup slack +13.2 ps; SLVT 7.0%; equivalence, floorplan check and early signoff pass"
column-logic-1,4f8b2b7,sic_column,synth,,,,,,,41207,,"signoff --only rtl,equiv,structure on the synthesized netlist: PASS; rtl: 797 of 26982 compare points rest on 20000 random cycles (u_apply.ii_high and others)"
