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
cell-breakdown-fault,347becf,sic_column,check,,,,,,,,,"deliberate faults on copies of the final DEF and netlist of column-route-2: DEF cut at 30 MB (file ends before END DESIGN) and at line 100,000 (file ends inside COMPONENTS), a missing DEF, a stray line in the netlist (unparsed text at line 160000) and a hold buffer left out of the netlist (DEF and netlist disagree); cell_breakdown.py exit 1 on each (expected)"
top-fault-marker-proof,a2e9682,sic_top,formal,,,,,,,,,"deliberate fault: tests/formal/marker_fault.patch on a copy of the sequencer sets the first-beat flag at beats 112 to 119 (tone 7, half 0); make mutant-proof-fault: bounded check of depth 140 FAIL in 5.2 s, marker_tone and first_half_bit7 of column 0 in cycle 121 (expected); the marker proof on the RTL passes by k-induction at depth 4"
eco-before-1,f31f9d4,sic_top,timed,40.8,0,12.1,,,5694.2,43081,88,"base routed top (8_final) on its own extraction under constraints/sic_top_eco.sdc: func_eco setup slow +40.8 (u_mon.square), hold fast +12.1; rx_ at 50% +101.2, cx_ at 55% +57.1, dl_out +49.1; shift_eco +4839.9/+12.1; no failing path in either mode, so nothing to fix ahead of the pin move"
eco-route-1,f31f9d4,sic_top,routed,25.4,0,12.1,0,0,5694.2,43081,88,"ECO revision on the base 8_final: 256 dl_out pins 40 um north (M4 39.984 um on its tracks), order kept; 259 nets rewired (256 dl_out, 3 neighbours), 14636 um of dl_out wire against 4447; repair stage found nothing failing; 0 cells added, resized, moved or removed (own DEF comparison, and eco-share 0.00%, clock tree unchanged); func_eco setup slow +25.4 (dl_out[249]), hold fast +12.1; shift_eco +4839.9/+12.1; 0 router markers, 0 antenna violations; 37 s on 4 threads"
eco-repair-trial,f31f9d4,sic_top,routed,40.8,0,15.4,0,0,,44019,,"repair stage exercised on a scratch copy of eco-route-1's 9_2_route with margins of 40 ps setup and 15 ps hold: 1 threshold swap, 938 hold buffers added, 127 cells resized, 0 unchanged cells moved, no clock cell changed, routed clean; not the ECO layout"
eco-fault-pins,f31f9d4,sic_top,check,,,,,,,,,"deliberate faults on copies of eco/dl_out_pins.csv: dl_out[102] 8 nm off its M4 track, bits 102 and 180 swapped, dl_out[180] on dl_out[102]'s place; the pins stage failed on each (off the M4 tracks; order differs from the base; closer than 24 nm on M4) (expected)"
column-fault-sram-slew,469c7d0,sic_column,check,,,,,,,,,"deliberate fault: make column-sram-clock on the routed layout of column-route-2 (each SRAM clock pin driven over 87 um of channel wire): exit 2, TT FAIL with 12 of 12 SRAM clock pins over 60 ps (94.7 to 102.4 ps), SS and FF each read 12 pins; the script alone also exits 1 on a missing SPEF and on a SPEF without the net of sram_clock_pin1 (run on column-route-3) (expected)"
column-route-3,469c7d0,sic_column,routed,0,0,12.4,0,0,6551,38025,52.63,"SRAM clock driver (BUFx12f) beside each SRAM clock pin in a row piece at the top of each channel; SRAM branch in SLVT, trunk held to M5 and M6; SRAM clock slew at TT 17.0 to 17.6 ps, make column-sram-clock PASS; SRAM clocks 28 to 41 ps ahead of the flops' mean at SS, 4 to 16 ps at FF; signoff --only slack,clocks,electrical,parasitics,placement,routing,antenna: 6 passed, antenna N/A, setup +53.1 ps SS, hold +12.4 ps FF, skew 16.1 ps; SLVT 8.0%; routed netlist equivalent; scan shift and floorplan check pass"
eco-equiv-base,f31f9d4,sic_top,equiv,,,,,,,,,"make eco-equiv on the base routed netlist (8_final.v given as ECO_NETLIST) against the frozen RTL: equivalent (exit 0) with core_clk and hclk listed, scan_en and test_mode held at 0 and the scan outputs off both sides; the eight sic_column instances are compared at their pins as cells of the partition's slow view; 4 s on 4 threads"
eco-fault-equiv,f31f9d4,sic_top,equiv,,,,,,,,,"deliberate fault: the output buffer of dl_out[5] swapped for an inverter in a copy of 8_final.v; make eco-equiv exit 1, NOT-EQUIVALENT at dl_out[5] (expected). An AND2 to OR2 swap tried first sat on a scan-out path gated by scan_en and was proved equal, since the scan outputs are off and scan_en is held at 0; scan paths are left to the scan shift simulation"
eco-share-trial,f31f9d4,sic_top,check,,,,,,,43081,,"trial ECO DEF from a copy of the base 8_final.def (300 BUFx2 and INVx1 cells one size up, 200 cells one site east, 256 dl_out pins 40 um north): eco_share.py 1.16% of 43081 standard cells, clock tree unchanged, exit 0. Sign-off --only frozen,placement,goals on the same pair: cells_resized 300, cells_moved 200, placed_cells 43081, goal eco_disturbed_pct 1.1606; frozen passes with dl_out* excepted (256 pin changes, pin_order 0 changes); placement fails on the trial's overlaps (expected of the trial)"
eco-fault-share-clock,f31f9d4,sic_top,check,,,,,,,,,deliberate fault: clock buffer clkbuf_leaf_0__08301_ resized BUFx4 to BUFx6f in a copy of the trial DEF; make eco-share exit 1 on 1 clock cell changed (expected)
eco-fault-share-pct,f31f9d4,sic_top,check,,,,,,,,,deliberate fault: 1723 standard cells moved one site east in a copy of the base DEF; make eco-share exit 1 at 4.00% against 3% (expected)
eco-fault-share-sink,f31f9d4,sic_top,check,,,,,,,,,deliberate fault: the clock pin of u_regs_core.status_word[255] moved from leaf net clknet_leaf_0__08301_ to clknet_leaf_0__08345_ in a copy of the base DEF; make eco-share exit 1 on 2 clock nets with other connections (expected)
eco-fault-share-input,f31f9d4,sic_top,check,,,,,,,,,"deliberate faults: a DEF with a line that is no DEF statement in its COMPONENTS section, and a DEF path that does not exist; eco_share.py exit 2 on each, naming the line or the file (expected)"
eco-sdc-1,f31f9d4,sic_top,check,,,,,,,,,"signoff run signoff/sic_top_eco.toml --only sdc on the base routed DEF with constraints/sic_top_eco.sdc: 21 of 21 items pass, input_delay and output_delay of func_eco and shift_eco hold at 3 corners against rx_ 50%, bs_ 45%, cx_ 55%, dl_in, dl_out and ahb_ 40%; notes: the limits' entries for mode func match no mode, and the design file names constraints/sic_top.sdc; --only lock passes; 346 s"
eco-checks-1,f31f9d4,sic_top,routed,,,,,,5694.2,43081,,"ECO layout of eco-route-1 (9_eco.def, 9_eco.v): make eco-share 0 cells added, removed, resized or moved (0.00% of 43081), 426 clock cells and 428 clock nets unchanged; 9_eco.v is byte for byte the base 8_final.v, and make eco-equiv proves it equal to the frozen RTL (exit 0, 8 partitions at their pins); no register moved, so the combinational match needs no strengthened induction. Sign-off --only lock,frozen,placement,goals: frozen 7 of 7 (256 dl_out pin changes excepted, nets_rerouted 259), placement clean, eco_disturbed_pct 0 and die_area_um2 426680 pass; the bench goals need a whole run"
eco-signoff-only-1,f31f9d4,sic_top,signoff,40.8,0,11.9,,0,,,,"sign-off --only slack,electrical,clocks,sdc,constrained,exceptions,routing,antenna on the layout of eco-route-1: 7 PASS, antenna N/A (kit has no antenna rules), PARTIAL by design; worst setup u_mon.square (+40.8 ps), port output setup worst dl_out[160] +100.9 ps (the flow's own report, stricter, gives +25.4 on dl_out[249]); 8 min on 4 cores"
top-route-4,dcf5e41,sic_top,routed,59.8,0,12.0,0,0,,41132,88,"rebuilt on the partition of column-route-3; first build stopped at global route (setup -68.6 ps, registers' arrivals spread 80 ps on trunks routed on M4); clock trunks held to M6 and M7: spread 15.6 ps, router markers 0; flat timing PASS (slow func +43.2/+24.1, fast func +306.5/+8.8); channels 10.8 um; SLVT 22.5%; scan shift of chains 16 and 17 PASS"
column-mutants-2,95fedd4,sic_column,check,,,,,,,,,"signoff run signoff/sic_column.toml --only lock,design,bench,coverage,mutants --out /var/cache/kb-mut2/so -j 4: SIGNOFF PARTIAL, 5 of 5 checks pass; mutants all 27 of 30 caught (survivors 4, 19, 26), control 16 of 20 (survivors 94, 96, 100, 101), 278 s; bench 15 of 15 items, coverage 3 of 3; bench unchanged, since no survivor can change the top's pins (tb/README.rst, The partition's draw)"
top-mutants-3,95fedd4,sic_top,check,,,,,,,,,"signoff run signoff/sic_top.toml --only lock,design,bench,coverage,mutants --out /var/cache/kb-mut2/so-top -j 4: SIGNOFF PARTIAL, 5 of 5 checks pass; mutants all 29 of 30 caught, 1 set aside by rule (mutant 5), survivor 26 (proved equivalent by make mutant-proof); control 20 of 20; 537 s"
column-reset-window-proof,95fedd4,sic_column,formal,,,,,,,,,"make reset-window-proof: the partition's mutant 4 (cancelled-beat register without reset) leaves the merge outputs unchanged; rstgen and two merges, k-induction at depth 6 (smtbmc z3) PASS in 0.7 s; cover PASS, changed beat in the window after a release in test mode (cycle 5) and functional mode (cycle 6)"
column-fault-reset-window-proof,95fedd4,sic_column,formal,,,,,,,,,"deliberate fault: make reset-window-proof-fault drops the two-edge core reset in test mode; bounded check FAIL, merge_valid and merge_sos in cycle 4 on a one-cycle core reset in test mode (expected)"
column-cbank-release-probe,95fedd4,sic_column,check,,,,,,,,,"probe for mutants 26, 94, 100, 101 on a copy of sic_cbank under the build folder (not kept): assertions at every non-discarded release that the sweep has passed the pair and that a clean slot equals its SRAM words; make bench (twelve runs, Verilator) all BENCH PASS, no assertion failed, 56699 releases, 12982 clean, 5320 during a sweep; deliberate faults: sweep_active in place of !swept fails test=small_n (slot 0 pair 0 released ahead of the sweep at 113), SRAM word of the next address fails test=small_n (clean slot 2 tap 0 pair 1 differs)"
signoff-2-column,967f7eb,sic_column,signoff,53.1,0,12.4,0,0,6488.2,38025,52.63,"make signoff from a clean checkout, --record: SIGNOFF PASS, 28 checks; 85.7 mW, static drop 0.67%; SRAM clock slew 17.6 ps at TT; layout equal to column-route-3"
signoff-2-top,967f7eb,sic_top,signoff,70.6,0,12.1,0,0,5517.5,41132,,"make signoff from a clean checkout, --record: SIGNOFF PASS, 29 checks; 720 mW, static drop 1.84%; flat timing PASS; channels 10.8 um; SLVT 22.5%; layout equal to top-route-4"
signoff-2-eco,967f7eb,sic_top,signoff,70.6,0,12.1,0,0,5517.5,41132,,"ECO revision in the same make signoff, --record: SIGNOFF PASS, 30 checks incl. frozen (0 added, removed, resized, moved; 259 nets rerouted; clock tree unchanged) and the disturbed-share goal 0.00%; eco-share and eco-equiv PASS"
eco-route-2,967f7eb,sic_top,routed,59.8,0,12.0,0,0,5517.5,41132,88,"ECO stage in make signoff on the base of top-route-4: no failing path before; 256 dl_out pins 40 um north, 256 nets rerouted; repair found nothing to fix; dl_out setup 119.9 -> 97.3 ps; 0 cells changed"
release-1.0,967f7eb,sic_column,release,53.1,0,12.4,0,0,6488.2,38025,52.63,"signoff run --release in the clean checkout of signoff-2: SIGNOFF PASS, 29 checks, record 18 of 18 within tolerance"
release-1.0,967f7eb,sic_top,release,70.6,0,12.1,0,0,5517.5,41132,,"signoff run --release: SIGNOFF PASS, 30 checks, levels and record 19 of 19 pass"
release-1.0,967f7eb,sic_top,release-eco,70.6,0,12.1,0,0,5517.5,41132,,"signoff run --release on sic_top_eco: SIGNOFF PASS, 31 checks, frozen 7 of 7, goals 4 of 4 (disturbed share 0.00%), record 20 of 20"
column-route-4h,0b60e5a,sic_column,routed,46.0,0,9.3,0,0,,35370,52.17,"SRAM clock gates in the SRAM branch (ICGx5 SLVT), chains re-stitched in clock order, HB3/HB4, SRAM input pads; sign-off subsets: 53.85 mW, drop 0.402%, SRAM clock slew 31.8 ps TT; hold buffers 695+8"
top-route-5,0b60e5a,sic_top,final,63.9,0,11.7,0,0,,32637,,"crosstalk cure off, spine wire estimate, long nets on M4-M5, HB hold cells, chains 16/17 in clock order; on the release 1.0 partition views; sign-off slack/electrical/clocks PASS; top's own 33.5 mW"
column-route-5,8e0c55b,sic_column,routed,43.6,0,8.3,0,0,,34873,52.20,"scripts of column-route-4h on the complement-pipeline RTL, cx_data port buffers; sign-off subsets PASS: 54.12 mW, drop 0.365%; hold buffers 597"
top-route-6,1be1207,sic_top,final,43.3,0,12.0,0,0,,32722,,"scripts of top-route-5 on column-route-5; sign-off slack/electrical/clocks/placement PASS; flat timing slow +33.8/+3.1, fast +253.8/+1.7 ps"
signoff-3,fedbf0b,sic_column,signoff,43.6,0,8.3,0,0,6257.8,34873,52.20,"make signoff from a clean checkout, --record: SIGNOFF PASS, 28 checks, goals 3 of 3 (54.12 mW, 34,873 placed cells, die 44,398 um2); drop 0.36%; own checks PASS; DEF byte-identical to column-route-5"
signoff-3,fedbf0b,sic_top,signoff,43.3,0,12.0,0,0,5007.2,32722,,"same make signoff: SIGNOFF PASS, 29 checks, goals 5 of 5 (block 466.69 mW, top's own 32,722 placed cells); drop 1.16%; flat timing slow +33.8/+3.1, fast +253.8/+1.7 ps; DEF byte-identical to top-route-6"
signoff-3-eco,fedbf0b,sic_top,signoff,43.3,0,12.0,0,0,5007.2,32722,,"ECO revision in the same make signoff, --record: SIGNOFF PASS, 30 checks incl. frozen (0 added, removed, resized, moved; 260 nets rerouted; clock tree unchanged), goals 6 of 6; eco-share and eco-equiv PASS"
release-1.1,fedbf0b,sic_column,release,43.6,0,8.3,0,0,6257.8,34873,52.20,"signoff run --release in the clean checkout of signoff-3: SIGNOFF PASS, 29 checks, goals 3 of 3, record 18 of 18 within tolerance"
release-1.1,fedbf0b,sic_top,release,43.3,0,12.0,0,0,5007.2,32722,,"signoff run --release: SIGNOFF PASS, 30 checks, levels, goals 5 of 5 and record 19 of 19 pass"
release-1.1,fedbf0b,sic_top,release-eco,43.3,0,12.0,0,0,5007.2,32722,,"signoff run --release on sic_top_eco: SIGNOFF PASS, 31 checks, frozen 7 of 7, goals 6 of 6, record 20 of 20"
top-xtalk-1,2b14bf4,sic_top,groute,-98.5,,,,,,35100,,"router's crosstalk cure on (skip_noise_cures call removed), release 1.1 partition views: 6,555 nets and 6,610 pins flagged over 71.263 ps, worst ahb_hrdata[0] 365.6 ps; 8,630 slew buffers at global route against 1,572; 6,266 pins still flagged after repair; stage stopped on its setup floor, cells summed from the repair's counts"
top-xtalk-2,2b14bf4,sic_top,groute,-21.0,,,,,,36740,,"top-xtalk-1 with the placement's wire length limit at 100 um: 7,246 nets flagged, 8,012 slew buffers at global route, 5,797 pins still flagged, worst ahb_hrdata[7] 336.1 ps; cure kept off"
hold-flat-1,2b14bf4,sic_column,analysis,,,1.7,,,,34873,,"release 1.1 build: the path u_stage.square_lower_i to u_stage.power reads +1.7 ps at FF both flat and alone in the layout tool (+17.9 ps in sign-off's timer); the top's clock at the partition pin changes only the common part; constraints left as they are"
top-hold-1,2b14bf4,sic_top,groute,34.5,0,10.0,0,,,,,"clock buffers at the pins of partitions early at FF after the tree (5 added): merge-register hold buffers 262 -> 24 at the tree stage, 1,931 -> 1,252 at global route; total 2,775 -> 2,103 at global route"
column-spares-1,97482db,sic_column,route,40.4,0,10.1,0,0,,35160,52.28,"508 spares; first try 35,678 (35,566 with the final mix): the tree stage's repair kept a varying share of the ideal-clock buffers; tree stage now removes them and repairs against the tree: 35,160; sign-off setup +46.0 hold +9.9 ps"
top-spares-1,97482db,sic_top,final,54.7,0,9.2,0,0,,31774,,"889 spares; first try 34,597 (setup margin 10 ps trial 35,026); tree stage removes the placement's repair buffers and repairs against the tree: 31,774; sign-off slack and placement pass, electrical fails on the slew at the port buffers of scan_in[5] (397 ps) and scan_in[14]"
top-ports-1,c51dadc,sic_top,final,57.7,0,12.3,0,0,,30711,,"nets from a pin to one cell spanning more than 120 um held to M6-M7 (worst port slew 229 ps in the layout tool, sign-off 335 ps, fail) and at twice the spacing (213 ps, sign-off electrical pass; setup +68.0 hold +11.9 ps)"
eco2-route-1,c51dadc,sic_top,eco2,26.4,0,9.3,0,0,,30711,,"second ECO revision: 56 spares taken (51 regs group, 5 bcast), 103 nets touched, 383.3 um of new nets, 0 router markers, no cell changed; change's paths setup +779.6, hold +44.4 ps; eco2-equiv EQUIVALENT"
signoff-4,7b42f38,sic_column,signoff,46.0,0,9.9,0,0,6294.8,35160,52.28,"make signoff from a clean checkout, --record: SIGNOFF PASS, 28 checks, goals 3 of 3 (53.65 mW, 35,160 placed cells incl. 508 spares); drop 0.41%; own checks PASS; DEF byte-identical to the stage-by-stage build"
signoff-4,7b42f38,sic_top,signoff,68.0,0,11.9,0,0,5092.6,30711,,"same make signoff: SIGNOFF PASS, 29 checks, goals 5 of 5 (block 463.93 mW, top's own 30,711 placed cells incl. 889 spares); drop 1.15%; flat timing slow +40.4/+25.2, fast +257.5/+4.2 ps"
signoff-4-eco,7b42f38,sic_top,signoff,38.6,0,11.9,0,0,5092.6,30711,,"ECO revision, --record: SIGNOFF PASS, 30 checks incl. frozen (0 added, removed, resized, moved; 289 nets rerouted; clock tree unchanged), goals 6 of 6"
signoff-4-eco2,7b42f38,sic_top,signoff,38.6,0,11.9,0,0,5092.6,30711,,"second ECO revision, --record: SIGNOFF PASS, 30 checks incl. frozen 6 of 6 (base_layers, clock_tree, outline, ports, pins, pin_order unchanged; 146 nets rerouted), goals 6 of 6 (464.14 mW, 0 cells changed); eco2-share, eco2-equiv, eco2-scan-sim, eco2-bench PASS"
release-1.2,7b42f38,sic_column,release,46.0,0,9.9,0,0,6294.8,35160,52.28,"signoff run --release: SIGNOFF PASS, 29 checks, goals 3 of 3 and record 18 of 18 pass"
release-1.2,7b42f38,sic_top,release,68.0,0,11.9,0,0,5092.6,30711,,"signoff run --release: SIGNOFF PASS, 30 checks, levels, goals 5 of 5 and record 19 of 19 pass"
release-1.2,7b42f38,sic_top,release-eco,38.6,0,11.9,0,0,5092.6,30711,,"signoff run --release on sic_top_eco: SIGNOFF PASS, 31 checks, frozen 7 of 7, goals 6 of 6, record 20 of 20"
release-1.2,7b42f38,sic_top,release-eco2,38.6,0,11.9,0,0,5092.6,30711,,"signoff run --release on sic_top_eco2: SIGNOFF PASS, 31 checks, frozen 6 of 6, goals 6 of 6, record 20 of 20; make handoff of the three revisions in the same checkout, exit 0"
speed-grade-1,48a3bf3,sic_column_hs,route,-33.8,,10.1,0,0,,35933,,"first routed speed grade partition (904.22 ps, flow timing): 50 SRAM inputs padded with HB3 behind the clear gate's slow edge; earlier global routes overflowed beside the cbank spare group until the spares' kinds went in turn with 1 um gaps"
speed-grade-1,96a6037,sic_column_hs,route,25.9,0,10.1,0,0,,35976,,"pads chosen by setup slack (7 HB3, 43 HB1); sign-off slack check +37.1 / +7.7 ps; outline still sized from the netlist (264.816 um wide)"
speed-grade-1,86b8171,sic_column_hs,route,34.1,0,10.0,0,0,,35852,,"in the standard grade's outline (263.520 x 168.480 um); one SRAM pad"
speed-grade-1,86b8171,sic_top_hs,final,31.8,0,11.9,0,0,,30538,,"on the grade's partition views given on the command line (the first build had taken the standard views from the environment)"
top-xtalk-3,48a3bf3,sic_top_hs,groute,43.7,,10.5,0,,,37299,,"crosstalk cure on, run 2 of 3: repeaters every 70 um on BUFx6f and larger, reset trunk kept; 3,124 pins flagged (7,918 in the baseline), 3,299 cells over the goal of 34,000; not landed"
release-1.3,b8228ca,sic_column_hs,release,39.3,0,9.2,0,0,6401.4,35852,52.52,"signoff run --release: SIGNOFF PASS, 29 checks, goals 3 of 3 and record 18 of 18 pass"
release-1.3,b8228ca,sic_top_hs,release,42.6,0,11.7,0,0,5159.2,30538,,"signoff run --release: SIGNOFF PASS, 30 checks, levels, goals 5 of 5 and record 19 of 19 pass; make handoff of all four revisions in the same checkout, every manifest naming b8228ca"
t4-synth-1,3d02f2f,sic_column_t4,synth,0,,,,,27628.8,34192,,"T = 4 as first elaborated (the released RTL with NUM_TAPS at 4); estimate met with 0 ps; bench fails pacing and ID"
t4-synth-2,,sic_column_t4,synth,4,,,,,27627.4,34118,,"35-bit apply sum, pacing 16 and 32, ID 0x51C00004 (rtl of b115986 without the blend rings); bench passes"
t4-synth-3,b115986,sic_column_t4,synth,1,,,,,27531.5,33309,,"blend state in two rings of 16; 809 cells fewer; bench passes"
t4-place-1,00065dd,sic_column_t4,placed,-20.7,-151.2,,0,,,39148,,"arrangement B (upright facing pair of the fourth tap's SRAMs at each short end), chosen; arrangement A (rotated, the plan) -46.8 ps, 39,478 cells, 1,068 SRAM pins without access point, 16 gcell edges over on M5"
t4-route-1,00065dd,sic_column_t4,route,52.6,0,10.0,0,0,6751.1,37401,52.36,"inverter pairs of the placement repair taken out at the tree stage (38,249 cells without); M6 global route adjustment 0.15"
t4-hold-1,00065dd,sic_column_t4,route,,,10.09,,,,,,"route stage's parasitics and the written SPEF agree on hold within 0.3 ps; the flat +4.2 ps is the flat session's arrival at a full adder's sum pin"
pin-budgets-1,ac73c21,sic_top,final,,,,,,,,,"top's side of the partition pins: 16 groups over 356.0 ps (worst cx_ of u_column7, 617.6 ps); speed grade 20 over 316.5 ps; listed misses of make pin-budgets and pin-budgets-hs"
t4-top-2,ac73c21,sic_top_t4,final,29.6,0,11.5,0,0,,34228,,"pin registers in regions, shared stage amid its copies, downlink stages at 25/75%, pin budgets held; every pin within 356 ps (worst 316.2); SLVT 26.0%; 228 cells over the goal"
t4-signoff-1,00065dd,sic_column_t4,signoff,59.2,0,9.0,0,0,6751.1,37401,52.43,"signoff run --record in the team's build folder: SIGNOFF PASS, 28 checks, goals 3 of 3; 67.4 mW, IR 0.31%"
t4-signoff-1,ac73c21,sic_top_t4,signoff,45.0,0,11.0,0,0,5440.8,34228,,"signoff run --record in the team's build folder: SIGNOFF FAIL on electrical (slew 366.8 ps at SS on south-edge port nets, 331.6 ps at FF on a spare tie net) and goals (placed cells 34,228 of 34,000); 579.0 mW, IR 1.37%"
t4-top-3,d1dbc5f,sic_top_t4,final,7.0,0,11.6,0,0,,32176,,"trial builds after t4-signoff-1: the port nets spacing rule given as the router takes it, tie cells of at most 128 inputs, global route clock estimate at the sinks; both slew limits met at sign-off (timing and electrical only), clock slew 67.4 ps at one gate (limit 60); not landed"
t4-top-4,3959e8b,sic_top_t4,final,-21.0,-64.8,8.0,0,0,,32892,,"trial t4top_a: port rule as the router reads it, tree slew aim 48 ps at register pins; sign-off --only timing,electrical,clocks: slews and clock slew met, setup -21.0 ps on five dl_in to downlink stage 1 paths (hold repair sized their port buffers to HB1); flat -3.4 ps; not landed"
t4-top-4,93500fa,sic_top_t4,final,12.7,0,10.9,0,0,,33042,,"trial t4top_a2: as t4top_a with hold repair held to HB3 and HB4; sign-off --only timing,electrical,clocks passes; flat setup +14.6 ps, hold +4.9 ps; SLVT 16.6%; the landed session"
t4-signoff-2,93500fa,sic_column_t4,signoff,59.2,0,9.0,0,0,6751.1,37401,52.36,"clean checkout, make -k signoff-t4 TOOL_THREADS=4 SIGNOFF_FLAGS=--record: SIGNOFF PASS, 28 checks, goals 3 of 3; DEF equal to t4-signoff-1's"
t4-signoff-2,93500fa,sic_top_t4,signoff,12.7,0,10.9,0,0,5415.9,33042,,"clean checkout: SIGNOFF PASS, 29 checks, goals 5 of 5; 578.3 mW, IR 1.30%, slew worst 313.1 ps, clock slew 50.0 ps; own checks pass (flat +14.6 / +4.9 ps, SLVT 16.6%, pin budgets within 356 ps)"
release-1.4,8e042aa,sic_column_t4,signoff,59.2,0,9.0,0,0,6751.1,37401,52.36,"make release-t4 in the clean checkout of t4-signoff-2 at its record's commit: SIGNOFF PASS with --release, record 18 of 18"
release-1.4,8e042aa,sic_top_t4,signoff,12.7,0,10.9,0,0,5415.9,33042,,"make release-t4: SIGNOFF PASS with --release, record 19 of 19; make handoff-t4 at the same commit"
signoff-6,93500fa,released grades,signoff,,,,,,,,,"second clean checkout of 93500fa: SIGNOFF PASS on sic_column, sic_top, sic_column_hs, sic_top_hs, sic_top_eco2 (record checks within 2%); own checks of both grades and both ECO revisions pass; sic_top_eco not run; DEFs equal signoff-5's"
t4-mutants-seed3,d488b7e,sic_column_t4,check,,,,,,,,,"signoff run signoff/sic_column_t4.toml --only mutants --seed 3 --out build/mut3/so_seed3 -j 3: FAIL (review draw, not binding), all 24 of 30 caught (80%, bar 85%), survivors 11, 16, 21, 22, 27, 28; control 16 of 20, survivors 91, 99, 101, 107; 574 s; no legal stream shows any of the ten (tb/README.rst, Review draw with seed 3); 11, 21, 27, 91, 99 and 107 proved equivalent by make seed3-proof, 16 on proved facts, 22, 28 and 101 our reading; default draw --out build/mut3/so_default PASS, 27 of 30 and 16 of 20, 380 s"
t4-seed3-proofs,b1343c5,sic_column_t4,formal,,,,,,,,,"make -j4 seed3-proof BUILD=build/mut3/mk2: apply-queue (11), apply-interlock (21), apply-antenna (99), stage-snapshot (107), cbank-zero (27, 91), cbank-writeback (16, facts) and their reach checks PASS in 4 min 22 s at T = 3; make -j3 seed3-proof-fault: all five FAIL as meant in 3 min 11 s; make -j4 t4-proofs / -j2 t4-proofs-fault (T = 4): 28 tasks PASS in 13 min 37 s, 11 faults FAIL as meant in 6 min 7 s"
xtalk-bound-1,b1f7ba3,sic_top,flat,-194.4,-12605.8,-7.1,,,,,,"bound on crosstalk: make top-coupled-timing on the layouts of signoff-5 (DEFs 6e6392f2, f60548c6); data nets' coupling x2 late, x0 early, clock nets as extracted; slow setup -194.4 (244 endpoints in 14 groups, broadcast and merge hops), slow hold -6.7, fast setup +148.4, fast hold -7.1 (dl_in); nominal +40.4 / +4.2"
xtalk-bound-1,b1f7ba3,sic_top_hs,flat,-277.1,-18379.6,-4.0,,,,,,"make hs-top-coupled-timing (DEFs 35495073, 138da2a6): slow setup -277.1 (390 endpoints in 17 groups), slow hold +10.9, fast setup +121.3, fast hold -4.0; nominal +31.8 / +10.1"
xtalk-bound-1,b1f7ba3,sic_top_t4,flat,-376.3,-93346.1,-28.1,,,,,,"make t4-top-coupled-timing on the clean build of signoff-7 (DEFs 48e8f98f, 27e635f5): slow setup -376.3 (1,188 endpoints in 41 groups, downlink hop first), slow hold +9.1, fast setup +135.0, fast hold -28.1 (36 dl_in); nominal +14.6 / +4.9"
signoff-7,d488b7e,all eight configurations,signoff,,,,,,,,,"make -k signoff TOOL_THREADS=4 in a clean checkout of d488b7e, empty HOME, serial, 258 min, exit 0: SIGNOFF PASS on sic_column, sic_top, sic_top_eco, sic_top_eco2, sic_column_hs, sic_top_hs, sic_column_t4, sic_top_t4 (record checks within 2%); every own check passes; every DEF byte-identical to signoff-5 and t4-signoff-2, GDS equal but for dates"
contract-bench-1,e2d7c5c,sic_top,bench,,,,,,,,,"make contract-bench, eco2-contract-bench and t4-contract-bench: all six runs of sic_contract_tb fail on the current RTL of every source (overtake 6, five of them in its restarted 4-tone symbol, update_gap 32, clear_restart 8, slot_restart 4, ahead_drop 1, clear_reset 2 errors); the same runs pass with the restart or hresetn moved out of the fault's reach (+delay), and all six pass on the mended RTL of 9dd2d66"
ci-early-tops-1,83bbcef,every level,ci,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME, pinned to 8 cores on a shared machine: 19:04, exit 0, 133 core-minutes; five jobs side by side, all passing (tests 12:19, sources 19:04, standard 17:10, speed grade 14:14, derivative 18:28); early sign-off now also on the synthesized sic_top_hs, sic_top_t4 and patched sic_top_eco2 netlists, each SIGNOFF PARTIAL with lock, sdc, constrained and exceptions passing; a first run under heavier load took 28:26"
mends-layout-1,9dd2d66,sic_column,groute,,,,2,,,,,"first partition build on the mended RTL (adder slot base): global route 2 tracks over on 2 gcell edges at (129.4, 70.7) and (129.4, 73.0) um among the cbank spares; stopped"
mends-layout-1,6eb6148,sic_column,route,37.4,0,10.1,0,0,,35715,,"cbank spare group mixed, 1 um gaps: no overflow; 35,715 placed cells against the goal of 35,500; synthesis 31,918 cells against 31,323 for the release RTL"
mends-layout-1,1ac4ce8,sic_column,route,,,,0,0,6363.1,35224,52.4,"pair slot base (XOR): synthesis 31,614 cells; placed 35,224; sign-off figures in signoff-8"
mends-layout-1,1ac4ce8,sic_top_t4,final,-32.0,,12.4,0,0,,32823,,"derivative's top on the mended partition: the final slew repair's buffers on bs_data_shared[4] to u_column4 and u_column0 (543 um); route stage +98.3 ps"
mends-layout-1,75aa58d,sic_top_t4,final,37.7,,12.4,0,0,,34340,,"second setup repair after the slew repair, 20 ps margin: over the cell goal (34,000) and SLVT 28.9% (limit 28%)"
mends-layout-1,d3aa755,sic_top_t4,final,19.1,,12.4,0,0,,32823,,"second setup repair, 16 ps margin: SLVT 24.1%; sign-off --only slack -4.0 ps on u_dlpipe.stage1[105] to stage2[105], where the layout tool reads +33.7 ps on the same database (0 and 10 ps margins gave -4.6 and -3.8 ps at sign-off)"
signoff-8,1ac4ce8,mended layouts,signoff,,,,,,,,,"signoff run --record in the checkouts of the three grades (a9ced83, 1126874, a592462, d3aa755; layouts of 1ac4ce8, derivative's top d3aa755): SIGNOFF PASS sic_column (28), sic_top (29), sic_top_eco2 (30), sic_column_hs (28, second run), sic_column_t4 (28); sic_top_hs fails electrical (4 cx_data pins of HB1xp67 hold cells, 324.1 of 320 ps); sic_top_t4 --only slack -4.0 ps; sic_top_eco's first run killed for want of memory, second not ended; every own check passes; CI on d3aa755 passed in 1,175 s"
signoff-9,bdbf4be,sic_top_hs,final,37.7,,11.1,0,0,,30704,,"hold repair held to HB3 and HB4; no HB1 or HB2 cell left; sign-off SIGNOFF PASS (29), setup +47.0, hold +10.5 ps, 495.7 mW"
signoff-9,c2ee31b,sic_top_t4,repair,24.2,,11.6,0,0,,32823,,"repair on sign-off's extraction of the d3aa755 layout: load_slew23362 BUFx3 SLVT to BUFx12f LVT, 2 nets rerouted; sign-off SIGNOFF FAIL on electrical alone, 32 input-buffer pins over 320 ps (worst 504.4 ps)"
signoff-9,a2b67fd,sic_top_t4,repair,19.6,,10.2,0,0,,,,trial on a session variant of a2b67fd: port rule at 0.128 um for all port nets from global route on; 7 pins over the slew limit on sign-off's extraction (worst 365.5 ps)
signoff-9,a2b67fd,sic_top_t4,repair,20.5,,12.0,0,0,,,,trial on a session variant of a2b67fd: port rule at 0.192 um for all port nets; 1 pin over (328.1 ps)
signoff-9,a2b67fd,sic_top_t4,repair,36.1,,10.0,0,0,,,,trial on a session variant of a2b67fd: 0.128 um and 0.048 um wide on M6 and M7; 23 pins over (374.5 ps)
signoff-9,a2b67fd,sic_top_t4,repair,31.7,,10.7,0,0,,,,"trial on a session variant of a2b67fd: input nets 0.192 um, output nets 0.064 um; 1 pin over (358.7 ps)"
signoff-9,a2b67fd,sic_top_t4,repair,15.3,,11.7,0,0,5289.9,33516,,"input nets 0.256 um, output nets 0.064 um: no pin over (worst input buffer 282.4 ps), no repair needed; built twice, DEF byte-identical; sign-off SIGNOFF PASS (29), setup +15.5, hold +11.7 ps, 580.1 mW, IR 1.30%"
signoff-9,a2b67fd,three tops,signoff,,,,,,,,,"signoff run --record, one at a time: SIGNOFF PASS sic_top_hs (29, bad6b6e), sic_top_eco (30, bad6b6e, contract bench counted), sic_top_t4 (29, a2b67fd); with signoff-8 every configuration passes on the mended layouts"
ci-signoff-9,e64f5a9,every level,ci,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME, alone on the machine: 504 s, exit 0; five jobs side by side, all passing (tests 7:24, sources 8:24, standard 6:01, speed grade 4:41, derivative 7:12); 1093e29 passed in 1,014 s beside the derivative's sign-off run"
signoff-9,bab66f4,"sic_column, sic_column_t4",mutants,,,,,,,,,"review draw --only mutants --seed 3 on the mended RTL: 24 of 30 (80%, bar 85%) on both partitions, control 16 of 20; the ten survivors of release 1.4's draw, two renumbered (26, 27)"
signoff-9,5a5f076,every top,flat,,,,,,,,,"bound on crosstalk on the mended layouts (data coupling x0 early, x2 late; not an own check): slow setup -218.2 (standard), -173.5 (speed grade), -493.6 ps (derivative); fast hold +0.2, -1.3, -25.5 ps"
signoff-10,8d2b864,sic_top,bench,,,,,,,,,"contract bench run clear_release (hresetn 2 to 8 core_clk cycles after a symbol's last receive beat at eight phases, CTRL = 2 first after the release, bs_sos 15 to 20 ns later): FAIL in 5 of 8 repetitions on the register block of c90d592^ (CTRL reads 2 until the next reset), PASS on the mended block on the base, the second ECO revision and T = 4"
signoff-10,0ee10b3,every top,layout,,,,,,,,,"new layouts on the mended RTL, not kept: standard final +57.1/+12.4 ps, 31,261 cells, three more pin groups over; ECO revision repaired (10 added, 163 resized) and flat func_eco -12.1 ps on five rx_data inputs; speed grade +27.2/+12.1, flat +8.7, 33,489 cells, four more groups; derivative 35,617 cells (goal 34,000), flat -6.5 ps at dl_out[101]"
signoff-10,0dcf5e3,sic_top,metal,34.1,,12.4,,0,,30978,,"signed-off layout of 1ac4ce8 rebuilt from the layout synthesis; register block's mend on 7 spares, 141.9 um of new nets; top-metal-equiv EQUIVALENT; ECO revision again needs no repair, both revisions 0.00% disturbed"
signoff-10,0dcf5e3,sic_top_hs,metal,37.8,,11.1,,0,,30704,,"signed-off layout of bdbf4be (final stage +37.7/+11.1 as in signoff-9); 7 spares, 110.2 um of new nets; EQUIVALENT"
signoff-10,0dcf5e3,sic_top_t4,metal,15.3,,11.7,,0,,33516,,"9_repair.def byte-identical to signoff-9's (md5 a2918bb8); 7 spares, 215.3 um of new nets; +15.3/+11.7 ps on sign-off's extraction; EQUIVALENT; a netlist with the OAI21 input moved to handshake_over ends INCONCLUSIVE (exit 2) and the target fails"
ci-signoff-10,a142fff,every level,ci,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME, beside the speed grade's sign-off run: 651 s, exit 0"
signoff-10,0dcf5e3,every level,signoff,,,,,,,,,"signoff run --record on the three partitions and five tops, in the grades' checkouts, at most four side by side: all eight SIGNOFF PASS; first runs of sic_top and sic_top_hs failed levels alone (partition runs older than rtl/sic_regs.v, and a partition GDS merged again); sic_top_eco2 beside three tops killed for want of memory, then passed alone"
contract-bench-2,c9133e4,sic_top,bench,,,,,,,,,"contract bench runs clear_copied, late_chain, passed_estimate, cut_basis: FAIL on the three RTL files of 63db664 at base, eco2 and t4 (9/12, 2, 1, 513 errors), PASS on the mended RTL at base, eco2, t4 and the speed grade's period"
signoff-11,d3799d0,sic_column,route,38.7,,10.1,,0,,35374,52.3,"buffer halfway before each of the 18 SRAM hold pads whose driver stands over 60 um away; the pad input that sign-off read at 321.6 ps reads 63.5 ps; SRAM inputs' hold +18.3 ps"
signoff-11,ada640b,sic_top_hs,repair,14.9,,11.5,0,0,,32775,,"repair on sign-off's extraction with hold cells that setup cannot carry taken out first: final stage -11.4 ps (tool's extraction), +4.8 ps and one slew violator on sign-off's extraction before repair, two HB3 cells taken out"
signoff-11,9899458,sic_top,final,46.3,,12.1,0,0,,33548,,"setup repair after the tree with 5 ps in hand (was 20: 34,124 placed cells, sign-off failed goals); 10,121 setup repair buffers; ECO revisions need no repair"
signoff-11,95f2065,sic_top_t4,repair,15.4,,11.6,0,0,,33065,,"input port nets of the south middle channel at 0.160 um on M7, 0.072 um apart; one marker cleared by routing its net again; ahb_haddr[3] 334.2 ps and ahb_haddr[2] 307.2 ps of slew on M5 (limit 320): the repair stage's slew gate stops the build, not signed off"
signoff-11,e87921c,sic_top_t4,repair,,,,,,,,,"trials, judged on sign-off's extraction after repair: 0.256 um on M6/M7 4 pins over (350.2 ps); input nets held to M4-M5 6 over (380.4 ps); outputs held to M4-M5 route not converging; nets widened or spaced in the repair stage 10 to 251 markers; 0.072 um on M5 as well 138 markers, 2,429 after a retry"
signoff-11,49e3aac,every level,signoff,,,,,,,,,"signoff run --record, at most three side by side: SIGNOFF PASS sic_column (28), sic_column_hs (28), sic_column_t4 (28), sic_top_hs (29), sic_top (29), sic_top_eco (30), sic_top_eco2 (30); sic_top_t4 not run (repair stage slew gate); first sic_column failed electrical (pad input 321.6 ps), first sic_top and sic_top_eco failed goals (34,124 placed cells)"
ci-signoff-11,2244d89,every level,ci,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME, beside three sign-off runs: 37 min, exit 0"
contract-bench-3,e696041,sic_top,bench,,,,,,,,,"contract bench run dropped_chain (six repetitions: 1 to 12 beats of basis tone 7 taken, an rx_sos restart, 1 or 3 beats of tone 7 dropped for BS_AHEAD): FAIL on the RTL of dd15ec4 at base, eco2 and t4 and at 0.90422 ns (6 errors each, BS_LATE missing, ERROR 0xa8), PASS on the mended sequencer of 6b24f8e at base, eco2, t4 and 0.90422 ns; the other eleven runs pass on both"
t4-pins-1,dd15ec4,sic_top_t4,repair,15.5,,12.0,0,0,,32985,,"south pins spread over 56 um of the south edge on M7, 0.320 um apart and clear of the M7 straps, port rule kept: worst input buffer 166.8 ps (ahb_hwrite) on sign-off's extraction, no repair needed; trials with the pins spread and wider or spaced rules for the input nets read up to 442.5 ps (0.256 um spacing) or left 52 to 196 markers; a second build gave byte-identical DEFs"
signoff-12,dd15ec4,"sic_column_t4, sic_top_t4",signoff,16.1,,12.0,,0,,32985,,"signoff run --record in a clean checkout of dd15ec4: SIGNOFF PASS sic_column_t4 (28) and sic_top_t4 (29; first run failed levels alone, no partition run in that checkout); 581.6 mW, IR 1.30%, mutants 29 and 20; every own check passes; the other tops rebuilt at dd15ec4 byte-identical to signoff-11"
handoff-12,dd15ec4,every level,handoff,,,,,,,,,"make handoff in a clean checkout of dd15ec4: the ten folders of the three revisions, the speed grade and the derivative in 18 minutes; every final DEF has the sha256 its sign-off run read, GDS content identical"
ci-signoff-12,dd15ec4,every level,ci,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME, beside the derivative's partition sign-off run: 18 min 38 s, exit 0"
signoff-13,4032cef,sic_top,final,35.4,,11.8,0,0,,32028,,"layout of the sequencer of V12, final stage on the tool's extraction; 1,798 hold and 9,538 setup repair buffers; sign-off +45.1 / +11.7 ps"
signoff-13,4032cef,sic_top_eco,repair,46.1,,11.9,0,0,,31900,,"dl_out pin order written again from the new base (dl_out[143] on M4); func_eco -66.6 ps before repair, 128 hold cells taken out, none added, resized or moved"
signoff-13,4032cef,sic_top_eco2,metal,46.3,,11.9,,0,,31900,,"56 spare cells, 103 nets touched; no cell added, removed, resized or moved"
signoff-13,4032cef,sic_top_hs,repair,14.9,,11.8,0,0,,32699,,"repair on sign-off's extraction: +7.1 ps before it, trim judged the worst of the two clocks' paths at u_rstgen.column_rst_q[0] (STA-2204 before 33fd091), no hold cell taken out, one slew buffer resized"
signoff-13,4032cef,sic_top_t4,repair,10.4,,10.3,0,0,,34746,,"south pins spread on M7: -11.4 ps before the repair on sign-off's extraction, 16 cells resized; 34,746 placed cells (2,684 hold, 11,452 setup repair buffers) against 34,000; flat timing -1.4 ps at dl_in[79]"
signoff-13,4032cef,every level,signoff,,,,,,,,,"signoff run --record in one clean checkout of 4032cef, at most four side by side: SIGNOFF PASS sic_column (28), sic_column_hs (28), sic_column_t4 (28), sic_top (29, second run; the first was killed for want of memory), sic_top_hs (29), sic_top_eco (30); sic_top_t4 FAIL on goals alone (34,746 placed cells, at most 34,000); sic_top_eco2 still in DRC when recorded, every check before it passed; own checks pass but the derivative's flat timing (-1.4 ps) and the two grades' pin-budget lists, written again"
ci-signoff-13,51d0572,every level,ci,,,,,,,,,"bash .ci/run in a clean clone with an empty HOME, beside two sign-off runs and the own checks: 26 min 14 s, exit 0"
