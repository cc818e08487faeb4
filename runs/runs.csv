run,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,notes
bank_a0_first_pass,a2d540f,capbuf_bank,3_3_resize,0.028,0.0,0.018,,,1572,10479,"SS only, ideal clocks, placement parasitics, timing from the report before the 8-thread rebuild; 12744 cells with taps"
bank_a0_first_pass,a2d540f,capbuf_bank,4_2_cts_repair,-0.015,-0.146,-0.0053,,,1700,11226,"SS setup, hold worst of SS (+0.9 ps) and FF; 205 gate clones, 420 HB hold cells; skew 85 ps SS"
bank_a0_first_pass,a2d540f,capbuf_bank,5_1_global_route,-0.0115,-0.365,-0.003,0,,1706,11282,"global-route parasitics; hold +2.4 ps SS, -3.0 ps FF; misses on write gate enables"
bank_a0_first_pass,a2d540f,capbuf_bank,5_2_detail_route,,,,0,158,,,"router markers at iteration 25, mostly Rect Only on M4 and M5; not converged"
bank_a0_route_diag,a2d540f,capbuf_bank,5_2_detail_route,,,,0,285,,,"first pass's database, 5 router iterations with -output_drc: 281 of 285 markers on the 76 nets of the double-width trunk rule, 257 of them Rect Only"
bank_a0_route,a2d540f,capbuf_bank,5_1_global_route,-0.0041,-0.0422,-0.0100,0,,,,"trunk rule at double spacing only, write valids at 60% outside; hold repair had used HB4xp67 and then stopped (RSZ-0064)"
bank_a0_route,a2d540f,capbuf_bank,5_1_global_route,0.0042,0.0,0.0099,0,,,,"hold repair on HB1xp67 only; hold +16.1 ps SS, +9.9 ps FF"
bank_a0_route,a2d540f,capbuf_bank,5_2_detail_route,-0.0130,-0.0555,0.0026,0,0,,,"router clean at iteration 5 in 10.5 min; extracted timing, 9 setup misses on long nets from the south write pins; fill stopped at DPL-0050"
bank_a0_route,a2d540f,capbuf_bank,6_final,0.0114,0.0,0.0026,0,0,1718,11859,"sign-off timing after the VT swap of 49 cells; failed clock slew at TT (61.7 ps on one pin) and could not read the netlist (buffers named as their nets)"
bank_a0_route,a2d540f,capbuf_bank,6_final,0.0110,0.0,0.0004,0,0,1718,11757,"sign-off timing; 225 gate copies, 37 cells swapped to LVT; SIGNOFF FAIL on SE pin slew (0.387 ns), deck V1.S.3 (31 markers) and gatesim (top assertion)"
bank_a0_signoff2,cdb74ba,capbuf_bank,5_1_global_route,0.0055,0.0,0.0093,0,,,,"M2 rails over the M1 rails with stacks from M2 to M5; a BUFx4f for each run of up to 16 gate copies on the test enables; M2 capacity 157078 (was 177337)"
bank_a0_signoff2,cdb74ba,capbuf_bank,5_2_detail_route,-0.0035,-0.0098,0.0004,0,0,,,"router clean at iteration 5 in 13.9 min; extracted timing before the VT swap"
bank_a0_signoff2,cdb74ba,capbuf_bank,6_final,0.0108,0.0,0.0004,0,0,1718,11750,"sign-off timing; 36 cells swapped to LVT; SE slew 0.272 ns at worst (was 0.387); V1.S.3 0 markers (was 31); drop 0.33%; SIGNOFF OPEN on gatesim only (top assertion)"
top_a0_place_pass1,0f38296,capbuf,place,-0.232,-31.64,0.058,,,,111848,"SS, ideal clocks, no fences; own abstract of the placed bank; 44,145 repair buffers"
top_a0_place_pass1,0f38296,capbuf,global_route,-0.520,-364.0,,525930,,,111848,"global-route parasitics; overflow M2 232k, M4 181k, M6 58k"
top_a0_place_pass2,4f07988,capbuf,place,-1.319,-2412.8,0.056,,,,106335,"fenced, wirelength-driven, bank's routed views; nine tenths of TNS is the synchronous reset crossing the die in one cycle"
top_a0_place_pass2,4f07988,capbuf,synth,,,,,,8646,60226,"logic count (cells less BUF and TIE) on the reworked RTL; 66077 cells, 8748 inverters; limit 54000"
top_a0_place_pass2,4f07988,capbuf,global_route,-2.434,-4901.714,0.055,695062,,17529,106335,"two rerouting rounds; adjustment M2 0.65, M3 0.5, M4-M7 0.15; M2 200k, M4 306k, M6 120k; area without macros"
top_a0_place3,e1553b5,capbuf,synth,,,,,,,69070,"logic count on the reworked RTL (reset copies, OR2 chain links, ingress valid copy); 75091 cells"
top_a0_place3,e1553b5,capbuf,place,-0.785,-376.98,0.047,,,129792,,"fenced, links held at bank pins, ABC buffers removed, 15424 repair buffers, 336 spares; die 1266 x 452"
top_a0_place3,e1553b5,capbuf,global_route,-0.983,-1169.18,0.048,282485,,,,"five rounds; M4 125857, M2 77861, M6 42274; bands at y 425-431 and 239-246"
top_a0_cts,a591894,capbuf,cts,-1.612,-852.85,0.0058,,,,,"tree balanced to the banks (registers 1391-1516 ps gated, banks 1469 ps at SS); 5615 hold buffers; setup repair bounded (5% of endpoints, 250 iterations); worst path rst_core_n to rdreq7_ready; FF hold +3.8 ps"
top_a0_route,4119bae,capbuf,global_route,-1.467,-2647.16,-0.289,290800,,,,"five rounds after the tree, no NDR on the trunk; before repair (hold repair stalled)"
top_a0_route,4119bae,capbuf,detail_route,,,,,291579,,,"two router iterations from the global route, 12 threads, 1 h 37 min, 40 GB peak; 551657 after the first"
top_a0_place4,b674251,capbuf,place,-0.864,-321.49,0.018,,,,,"links dealt to 96 rows per bank edge, 55 um band under the banks, 15659 repair buffers; same netlist as top_a0_place3"
top_a0_place4,b674251,capbuf,global_route,-0.861,-598.52,,0,,,,"M2 and M3 at 70% outside dense tiles (35% and 50% inside); 0 overflow after ten rounds, 18239 after five (M5 over the banks' M7 strap columns)"
top_a0_place5,8df1447,capbuf,synth,,,,,,,74476,"reworked read cluster; total cells in files.synth"
top_a0_place5,8df1447,capbuf,place,-0.978,-403.54,0.017,,,,,"scripts of top_a0_place4; worst path scoreboard write_bank to every reader's decode, 12581 repair buffers"
top_a0_place5,8df1447,capbuf,global_route,-1.040,-691.78,,17268,,,,"five rounds"
top_a0_route2,b674251,capbuf,cts,-0.627,-709.88,-0.0159,,,,,"fourth placement; setup worst on a bank scan input with scan_en free; cluster -0.509; 7632 hold buffers; FF hold at the scan_in[1] port"
top_a0_route2,b674251,capbuf,global_route,-0.934,-1442.87,-0.144,0,,,,"after the tree, 12 rounds, 41 min; hold at bank 3 write inputs, bank clock 300 ps later than on placement parasitics"
top_a0_route2,e0f6818,capbuf,detail_route,,,,,0,,,"from the global route without repair, 13 threads, 7 iterations, 2 h 05 min, 38.3 GB; 0 antenna violations"
top_a0_route2,e0f6818,capbuf,final,-0.858,-1522.61,-0.128,,,,99043,"final parasitics (OpenRCX); 13729 slew violations; no repair after global route; GDS written"
top_a0_place6,7bfcd87,capbuf,place,-0.959,-272.66,0.017,,,,,"reworked cluster with OR2x6 lane links; 1620 bank-to-lane endpoints down to 10"
top_a0_place6,a645883,capbuf,place,-0.860,-298.30,0.018,,,,,"bank scan gates, M8 straps every 10.8 um"
top_a0_place6,593696a,capbuf,global_route,-1.235,-1084.20,-0.212,0,,,,"after the tree as built (no repair), 12 rounds, 26 min; trial stopped after global route"
top_a0_place6,0d6f1da,capbuf,place,-0.423,-70.35,0.018,,,,,"scoreboard rework"
top_a0_place6,7cc8e97,capbuf,place,-0.375,-34.31,0.018,,,,,"a reset copy per slot"
top_a0_place6,850dcf1,capbuf,place,-0.308,-28.05,0.018,,,,,"start term per select copy, reset copy per 64 lane bits"
top_a0_place6,baa2e7f,capbuf,place,-0.413,-37.37,0.018,,,,,"grant loop rework"
top_a0_place6,857138e,capbuf,place,-0.080,-2.17,0.017,,,,,"lane valid on the chains, one setup repair round at placement"
top_a0_place6,e18962f,capbuf,place,-0.046,-0.47,0.017,,,,78349,"second repair round; 72740 logic cells; B0 placed beside it -0.047"
top_a0_place6,e18962f,capbuf,global_route,-0.320,-63.67,0.018,14938,,,,"five rounds after placement"
top_a0_route3,4bad166,capbuf,cts,-0.131,-74.19,-0.0327,,,,,"reworked tree (west lines from the trunk, delays ahead of every load of a line, banks' earliest register); FF setup +0.077, hold -0.018; 5238 hold buffers"
top_a0_route3,fbd97bd,capbuf,global_route,-0.463,-285.94,-0.031,0,,,,"before repair, after the regions' balance on global-route parasitics; FF hold -0.065; 36 of 4730 port registers beyond 55.6 ps at SS, none at FF; repair stopped with EST-0104"
top_a0_route3,fbd97bd,capbuf,detail_route,-0.552,-508.82,-0.0824,0,0,15690,100840,"routed database filled and extracted, no repair after global route, no ECO; hold -0.073 SS and -0.082 FF; 7332 slew violations"
top_a0_signoff,afa6d25,capbuf,eco,,,,,,,,"ECO round on the routed database stopped in detailed routing: 12950 cells and 23406 nets changed, 67347 router violations at 80% of the first iteration, 45.5 GB"
top_a0_signoff,44c02b8,capbuf,signoff,-0.552,-509,-0.0824,,,,100840,"sign-off of the routed database without drc: setup -0.552 SS, hold -0.074 SS and -0.082 FF, 7241 slew violations; two gate clones without a clock"
top_a0_reserve,b15de0b,capbuf,place,-0.031,-0.058,,,,,72462,"reserve rework, A0: reader to reader +1.5 ps, view +5.6, allocator +158.5, bound +186.3; B0 placed beside it +0.1 ps WNS"
top_a0_reserve,b15de0b,capbuf,place,0.0001,0.0,0.0175,,,,133260,"RTL of b15de0b with the place.tcl of the commit that adds this row; placement margin round on the reserve endpoints (period less 160 ps, removed before writing), A0: reader to reader +160.4 ps, view +160.6, allocator +191.9, bound +186.3; B0 +160.5/+159.9/+210.6/+190.6, WNS +0.1; 555 buffers, 805 resized"
top_a0_signoff,bcb7b55,capbuf,signoff_drc,,,,,0,,,"drc alone on the fifth pass routed GDS: gds/wires, gds/cells and deck pass, 0 violations outside the stock rules, 447436 stock markers, 1169 of 5842 windows, 1 h 44 min at 8 jobs"
top_a0_pass6,2e80089,capbuf,cts,-0.0839,-39.02,-0.092,,,,,"placement of b15de0b before the margin round; wires over 150 um split (9094 buffers); FF setup +0.128, hold -0.060; 1520 gate clones, no open clock pin"
top_a0_pass6,992ee9c,capbuf,global_route,-0.447,-370.06,-0.0894,0,,,,"before repair, one balance round; worst: bank 0 through the lane chains (246 to 250 ps a hop); FF hold -0.071"
top_a0_pass6,992ee9c,capbuf,global_route_repaired,-0.3043,-338.39,0.0093,,,,,"setup repair on the worst fifth (1568 resized), 1519 hold buffers; FF hold -0.0184 at reader 5's request inputs"
top_a0_pass6,313e494,capbuf,detail_route,-0.4281,-549.14,-0.0866,0,0,17523,111194,"routed database filled and extracted, no ECO: hold -0.0553 SS and -0.0866 FF (bank 4 inputs); 5546 slew violations; lane chains worst; DR 1 h 39 min, 47.7 GB peak"
top_a0_pass6,d4f02dc,capbuf,signoff_partial,,,,,,,,"sign-off checks on the sixth pass's routed database in two partial runs: structure, crossings, equiv, rtl, gatesim, mutants, placement, grid, macros, corners, power and ir pass (static drop 1.92% VDD, 1.85% VSS); the routing check took the main process to 37.7 GB and was stopped by the kernel; routing, slack, electrical, clocks, lvs, drc and the constraint checks did not report"
top_a0_pass7,d4f02dc,capbuf,place,0.00006,0.0,0.0175,,,,,"placement with the margin round (place.tcl of 9e618a5); the flops stand as on the sixth pass"
top_a0_pass7,d4f02dc,capbuf,cts,-0.0739,-35.19,-0.092,,,,,"the sixth pass's tree to the tenth of a ps; FF setup +0.128, hold -0.060"
top_a0_pass7,8f173e2,capbuf,global_route,-0.354,-298.20,-0.0998,0,,,,"before repair, two balance rounds to the banks' reference and the lane step (286 delay buffers ahead of lane gate clones); worst: bank 0 through the lane chains (95 to 250 ps a hop); FF hold -0.072"
top_a0_pass7,8f173e2,capbuf,global_route_repaired,-0.2127,-268.75,0.0086,,,,,"setup repair on the worst fifth (1307 resized, 16 buffers), 1214 hold buffers; FF hold -0.0205"
top_a0_pass7,8f173e2,capbuf,detail_route,-0.3731,-428.04,-0.0717,0,0,17593,111516,"routed database filled and extracted, no ECO: hold -0.0717 SS and -0.0884 FF (the banks' write inputs); 5281 slew violations; DR 1 h 27 min, 47.6 GB peak; flat timing -0.344 SS, -0.111 TT, -0.020 FF, hold -0.092 to -0.102"
top_a0_pass7,ce385af,capbuf,eco_global,-0.1762,,0.0050,,,,,"ECO round before detailed routing on the routed database's extraction (changed nets on placement estimates): balance 1 to 5 buffers in ten regions, 3009 resized (2508 Vt, kept with their wires), 1780 + 164 hold buffers; hold from the shift mode's repair, FF"
top_a0_pass7,a68e0bf,capbuf,eco_final,-0.3988,-301.35,-0.0183,0,0,17728,113487,"every signal net routed again from its guides, 8 threads beside a sign-off run, DR 2 h 39 min, 43.4 GB; hold -0.0042 SS and -0.0183 FF; worst setup now the south readers' request inputs through the round's hold cells; 5182 slew violations; the try with the lane chain guides moved up stood at 24849 violations at 10% of the first pass and was stopped"
top_a0_pass7,52e5041,capbuf,signoff_routed,-0.37307,-430.2,-0.0975,0,0,17593,111516,"whole signoff run on the routed database: SIGNOFF FAIL, 24 passed; routing failed only on its stale pending row; open size, slack, clocks, electrical, levels (bank report older than RTL), record; drc on 1169 of 5842 windows; ir 1.92% VDD, 1.85% VSS; 18520 s"
top_a0_pass7,1711304,capbuf,signoff_final_slack,-0.39885,-301.3,-0.018291,,,17728,113487,"signoff --only slack,electrical on the final database after the ECO round: TT setup -0.0594, hold -0.0042 SS / -0.0053 TT / -0.0183 FF (26 endpoints), removal -0.1313 SS in the test modes, 5158 slew pins SS"
top_a0_pass7,cf71a99,capbuf,signoff_final,-0.39885,-301.3,-0.131342,0,0,17728,113487,"whole signoff run with --record on the final database after the ECO round: SIGNOFF OPEN, 26 passed; open size, slack, clocks (port skew 81.5 ps SS, 56.3 TT, 64.0 FF), electrical (5158 slew pins SS); routing, levels, drc (1169 of 5842 windows), ir, power 301.4 mW pass; hold figure is the reset synchronizer's removal in the test modes; 17850 s at 7 cores"
top_a0_closure,897dad7,capbuf,closure_global,-0.2188,,-0.0430,,,,,"closure round at global route on the final database's extraction (changed nets on placement estimates): 776 hold cells on failing setup paths removed, sizing, 1154 hold buffers in the functional mode with scan_en free, 6 delay cells at the reset synchronizer (removal +25 ps SS); hold SS -0.0235"
top_a0_closure,897dad7,capbuf,closure_final,-0.5109,-344.5,-0.0143,0,0,17761,113871,"every signal net routed again, 8 threads beside a sign-off run, DR 2 h 7 min, 9 iterations, 39.4 GB; flow's report: hold -0.0025 SS; worst setup rdreq6_slot[3] through new hold cells ahead of its fanout; 5259 slew violations; worse than the ECO round, so the stage stays opt-in; sign-off not run on it"
top_a0_clock_plan,5082a21,capbuf,clock_plan_sdf,-0.4093,-314.1,-0.0380,,,,,"make top-clock-plan on the final database's extraction, functional mode, plan timed as SDF (no database changed): port registers -26.2 to +54.3 ps from the mean at SS (was -81.5 to +70.6), 2 beyond 55.6 ps at FF; hold FF -0.0273"
top_a0_clock_plan,5082a21,capbuf,clock_plan_inputs_sdf,-0.2153,-169.8,-0.1068,,,,,"same, with the 4453 hold buffers in the inputs' fanout at zero and 4335 delay stages at 649 input pins: setup TT -0.0276; hold FF -0.0730; hold misses only on inputs without room (south readers' slot inputs)"
top_a0_make_signoff,b70bd14,capbuf,signoff_final,-0.39885,-301.3,-0.131342,0,0,17728,113487,"make signoff from a fresh clone with the build cache: no stage rebuilt (stamps matched by content); bank SIGNOFF PASS 28; top SIGNOFF OPEN 27 passed, same figures as the --record run; fourstate, scan shift (17 chains), ir split, final layout checks pass; flat timing (top, and the bank alone at -0.3 ps hold FF) and the top clock report fail; 15:04 to 20:05 at 8 threads"
bank_a0_signoff4,9330bca,capbuf_bank,signoff_final,0.011057,0.0,0.006970,0,0,14541,12065,"bank input paths repaired with 10 ps of extra hold margin at global route: input hold at FF +11.9 ps (was +0.4), any path +7.0 ps (scan shift); SIGNOFF PASS 28 under the locked limits of 2026-12-28; make flat-timing-bank passes (was hold -0.3 ps FF)"
top_a0_pass8,d121797,capbuf,cts,-0.0990,-14.6217,0.0023,,,,,"eighth pass (north clock entry, M7 grid) after the tree stage, placement estimates: SS setup -99.0 ps, FF hold +2.3 ps, shift hold -54.0 ps SS and -75.4 ps FF (rst_core_n); register insertion mean 966 to 973 ps at SS against the 0.8 ns aim, banks delayed to the west regions; reserve at placement +160.4 ps"
top_a0_pass8,fb4009b,capbuf,global_route,,,,,,,,"global route with the strip cuts (keep-out tiles left out) stopped at extra round 27 of 50 after 2 h 26 min with overflow; a trial with 10 rounds and congestion allowed dropped the trunk rule on 8 clock nets and was stopped after about 2 h; no gate figures"
b0_signoff_config,3b99099,capbuf_b0,patch,,,,,,,380,"B0 patch on the eighth pass's scan-stitched database (own bank abstract): 380 added, 46 removed, 61 spares rewired, 0 moved; frozen passes every kept item with the 46 removed cells excepted, goal 380 of 400; structure and crossings pass on the patched netlist; refill under other names counts 0 changes"
b0_signoff_config,72e359b,capbuf_b0,patch,,,,,,,380,"B0 patch on the eighth pass's clock-tree database (bank's routed views): 380 added, 46 removed, 61 spares rewired, 0 moved; frozen passes every kept item, clock_tree included, goal 380 of 400; structure and crossings pass"
