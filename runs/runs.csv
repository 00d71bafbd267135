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
column-place-3,13dbeb9,sic_column,placed,0,0,-8.2,,,6070,33842,51.55,"synthesis infers 416 ICGx2 clock gates (enables of 16 bits and more): 41207 -> 31652 synthesized cells; their SE tied to test_mode in the scan swap; outline 263.952 x 168.480; worst setup slack +5.7 ps at ideal clocks; SLVT 6.6%; equivalence (clock_gates: as_enables), floorplan check and early signoff pass"
column-route-1,13dbeb9,sic_column,routed,0,0,11.8,0,0,,38748,,"working tree between 13dbeb9 and a1de2de: clock tree with an SRAM branch, global route (routes aimed at 70% of the tracks), detailed route to M6, fill; signoff --only timing: setup +57.8 ps SS, hold +11.8 ps FF, FAIL parasitics (SRAM clock buffers named like their nets) and port_buffers (16 inputs meet logic)"
column-route-2,7e9c85c,sic_column,routed,0,0,12.0,0,0,6717,39559,53.00,"96 kept port buffers, SRAM branch on plain wires, hold repaired from the global routes on; signoff --only timing PARTIAL with all 8 passed: setup +32.8 ps SS, hold +12.0 ps FF, skew 22.6 ps; --only layout all 6 passed, drop 0.36%, 85.2 mW; SRAM clocks 21 to 38 ps ahead of the flops' mean at SS, within 9 ps at FF; SLVT 8.2%; routed netlist equivalent; scan shift passes"
column-fault-scan-chain,13dbeb9,sic_column,routed,,,,,,,,,"deliberate fault: SI of one chain 0 flop tied to 0 in a copy of the routed netlist of column-route-1; scan shift sim exit 1, chain 0 2226 of 4453 bits wrong (expected)"
column-fault-scan-gate,13dbeb9,sic_column,routed,,,,,,,,,"deliberate fault: SE of clockgate$_1 tied to 0 in a copy of the routed netlist of column-route-1; scan shift sim exit 1, chain 0 4453 of 4453 bits wrong (expected)"
column-fault-slvt,13dbeb9,sic_column,routed,,,,,,,,,"deliberate fault: every RVT cell renamed SLVT in a copy of a global-route DEF of column-route-1; slvt_share.py exit 1 at 85.1% (expected); a netlist with no cell exits 2"
top-place-3,709afbe,sic_top,placed,-17.3,-17.3,6.9,,,4980,,88,"partition's placed views (269.568 x 170.64); test controls and scan ports timed at 10 ns in the layout, -129.9 ps before (repair had chased scan_en into the partitions and given up); worst: dl_stage2 to dl_out wire"
top-place-4,55bb14e,sic_top,placed,12.1,0,7.1,,,4843,31975,88,"78 inferred ICGx2 clock gates, SE on test_mode; gated flops chained by their gate's clock; core_rst_n and unread AHB inputs counted from the clock source"
top-fault-channel,e233973,sic_top,check,,,,,,,,,"deliberate fault: u_column1 moved 8 um east in a copy of the placed DEF; check_channels.py failed on the 18.368 um channel (expected)"
top-fault-scan,e233973,sic_top,check,,,,,,,,,"deliberate faults: chain 16 given one flop too many, and scan_in[16] cut from its chain in a copy of the final netlist; the scan shift test failed on chain 16 both times (expected)"
top-fault-flat,e233973,sic_top,check,,,,,,,,,"flat timing failed on a real fault (partitions' scan inputs 496 ps short in func, slow corner) and, deliberately, on a stale top SPEF (356 loaded drivers without parasitics) (expected)"
top-route-1,e233973,sic_top,routed,87.4,0,11.6,0,0,,39584,88,"routed on the partition's routed views; sign-off timing PASS (setup slow, hold fast); layout: placement, grid, macros, routing PASS, power and ir FAIL (scan_out[16] toggling in func on the final netlist); flat timing PASS; SLVT 16.9%"
top-route-2,69f0761,sic_top,routed,9.7,0,11.9,0,0,5600.6,42245,88,"scan_out 16 and 17 gated by scan_en; regions keep registers alone; sign-off timing and layout PASS, drop 1.83%, 715 mW; flow summary had misread setup as +80.4 (not the slow corner)"
top-route-3,d8f6fbe,sic_top,routed,40.8,0,11.9,0,0,5694.2,43081,88,"setup repaired to 20 ps in hand; sign-off timing and layout PASS (drop 1.83%, 716 mW, 0 router violations); flat timing PASS (slow func +27.2/+24.4, fast func +270.0/+12.1); channels 10.8 um; SLVT 22.6%; scan shift of chains 16 and 17 PASS"
signoff-column-1,743e75b,sic_column,signoff,32.8,0,12.0,0,0,6654.6,39559,53.00,"whole sign-off run on the layout of column-route-2, --record: SIGNOFF PASS, 27 checks; 85.2 mW, static drop 0.36%"
signoff-top-1,7596e26,sic_top,signoff,40.8,0,11.9,0,0,5694.2,43081,,"whole sign-off run on the layout of top-route-3 with the partition of column-route-2, --record: SIGNOFF PASS, 29 checks; 717 mW, static drop 1.83%"
