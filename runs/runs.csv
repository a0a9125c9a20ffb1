run,record,instances,logic_cells,flops,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,utilization_pct,note
1,01_bringup.rst,98,82,0,repair,none,0,none,not routed,not routed,13064,31.3,empty units; both die floors bind
2,,15236,12341,2855,repair,0.197,0,0.035,not routed,not routed,286439,42.0,partial RTL; die floors bind
3,03_die_sizing.rst,55747,38513,8781,repair,-0.075,-0.288,0.040,not routed,not routed,925574,52.3,first full netlist; die from area
4,04_check_floorplan_bad_input.rst,55747,38513,8781,check,,,,,,,,damaged copy of run 3; check fails on 8 rules
5,05_mode_pins_and_names.rst,54806,37435,7848,repair,-0.124,-0.912,0.041,0 (global route probe),not routed,864598,52.4,mode pins buffered; flops named
6,07_density_and_rebuffer_chains.rst,54648,37339,7842,repair,-0.278,-4.153,0.035,not routed,not routed,863161,52.4,placement density 0.60
7,07_density_and_rebuffer_chains.rst,54648,37339,7842,repair,-0.679,-1.229,0.043,not routed,not routed,,,scratch; run 6 netlist at density 0.70; 32-link rebuffer chain
8,08_placed_figures.rst,55337,37792,7869,repair,-0.157,-2.125,0.036,0 (global route probe),not routed,867330,52.4,density 0.70; rebuffer chains removed
9,08_placed_figures.rst,55337,37792,7869,repair,-0.440,-0.900,0.040,not routed,not routed,,,scratch; extra setup pass after hold repair; not taken
10,08_placed_figures.rst,55186,37694,7894,repair,-0.074,-0.193,0.032,not routed,not routed,869566,52.3,final scripts; RTL of that moment
11,11_scan_chains_and_clock_tree.rst,55257,37773,7894,repair,-0.149,-0.895,0.039,not routed,not routed,867672,52.4,RTL with scan out tie cells; ULPI inputs -14.4 from the driving cell on inout ports
11,11_scan_chains_and_clock_tree.rst,52162,37773,7894,stitch,,,,not routed,not routed,878914,52.8,four chains of 1973 to 1974 flops; 20 lockup latches
11,11_scan_chains_and_clock_tree.rst,56074,37773,7894,cts,-1.596,-4.592,0.029,not routed,not routed,989677,56.2,port_power outputs worst; register paths -0.021
12,12_global_route.rst,56408,37773,7894,global route,-1.065,-9.015,-0.289,0,not routed,991907,56.3,global-route parasitics; register paths -0.497; four hold misses
13,13_detailed_route_and_gds.rst,56408,37773,7894,route,-0.319,-1.195,-1.069,0,0,991907,56.3,extracted; constraints of 16:02; register hold -0.030; port_power hold -1.07; 18 antenna nets
13,13_detailed_route_and_gds.rst,56452,37773,7894,route,-0.316,-1.104,-1.069,0,0,992147,56.3,after two antenna rounds (44 diodes); antenna 0; GDS with seal ring and metal fill
14,14_partial_signoff.rst,56452,37773,7894,sign-off (timing layout crossings),-2.910,,-1.095,0,0,992150,56.3,partial sign-off of the run 13 database; power 52.491 mW
15,15_frozen_rtl_rebuild.rst,,37861,7905,repair,-0.062,-0.215,0.042,not routed,not routed,,52.3,frozen RTL of 3b463ca; placement parasitics
15,15_frozen_rtl_rebuild.rst,,37861,7905,cts,-0.077,-0.085,0.026,not routed,not routed,,56.0,branch balancing with 502 delay cells; shift hold repair after it (+0.025 shift hold)
15,15_frozen_rtl_rebuild.rst,,37861,7905,global route,-0.391,-6.632,-0.231,0,not routed,,57.0,routed afresh after each repair
15,15_frozen_rtl_rebuild.rst,,37861,7905,route,-0.596,-6.256,-0.032,0,0,,,extracted; core skew 0.509; DIR to data release -2.054 from shift hold buffers
16,16_complete_signoff.rst,57338,37861,7905,eco,-0.140,-0.225,0.012,0,0,1010011,56.7,repair on the routed database; 55 shift hold buffers taken out; own fill
16,16_complete_signoff.rst,57338,37861,7905,sign-off (complete),-2.921,,-0.032,0,0,1010011,56.7,SIGNOFF OPEN; clk_core setup -0.745 at max RC; power 60.738 mW; IR 1.38%
17,17_bench_time_fifo_depth_shift_placed.rst,,37861,7905,stitch (shift mode),7.180,0,-0.078,not routed,not routed,,,shift constraints on the stitched placement of run 15; ideal clocks; bench 44 s
18,18_corner_parasitics_rebuild.rst,57194,37861,7905,sign-off (complete),-2.922,,0.0001,0,0,1010652,56.7,stitch to GDS at sign-off RC corners; SIGNOFF OPEN 26 passed; core setup -0.446 at max RC; crossings pass; power 60.988 mW
19,19_clean_rebuild_and_clock_trim.rst,,37861,7905,repair,-0.062,-0.215,0.042,not routed,not routed,,52.3,make gds from an empty build at commit 62e11a8; synthesis and placement as run 15
19,19_clean_rebuild_and_clock_trim.rst,,37861,7905,route,-0.579,-10.910,-0.019,0,0,,,extracted at sign-off's RC corners; tree to route as run 18
19,19_clean_rebuild_and_clock_trim.rst,57370,37861,7905,eco,-0.021,-0.021,0.045,0,0,1011786,56.7,77 buffers on weak drivers; 190 clock delay cells trimmed; core skew 0.388 insertion 3.437
19,19_clean_rebuild_and_clock_trim.rst,57370,37861,7905,sign-off (complete),-2.9225,,0.032,0,0,1011786,56.7,SIGNOFF OPEN 26 passed; core setup -0.021 on one path; slew met; power 60.720 mW; IR 1.38%
20,20_setup_margin_and_idle_measure.rst,57370,37861,7905,eco,0.091,0.000,0.045,0,0,1011787,56.7,make gds from an empty build at commit 580a486; setup repair margin 0.05; stages before it as run 19
20,20_setup_margin_and_idle_measure.rst,57370,37861,7905,sign-off (complete),-2.9225,,0.032,0,0,1011787,56.7,SIGNOFF OPEN 26 passed; core setup +0.091; only ULPI data inputs miss; standard-cell idle ratio 0.705
21,21_die_for_final_utilization.rst,,37861,7905,grt,-0.775,-31.339,-0.097,0,not routed,,,die 3291 x 2057 sized for 52% final; placed at 46.6%; run 20's netlist; THREADS=6
21,21_die_for_final_utilization.rst,59171,37861,7905,sign-off (complete),-2.9297,,-0.028,0,0,1025635,52.6,SIGNOFF FAIL on TM2.c global density; shift hold -0.028 at a synchronizer; core setup +0.027; not kept
22,22_clock_tree_buffers.rst,,37861,7905,cts,-0.378,-0.453,0.028,not routed,not routed,937662,54.4,buf_8 segments every 200 um and buf_4 leaves without dummy loads (trial e of six); from run 20's placement
22,22_clock_tree_buffers.rst,,37861,7905,global route,-0.587,-37.482,-0.134,0,not routed,,,global-route parasitics
22,22_clock_tree_buffers.rst,,37861,7905,route,-0.609,-1.516,-0.046,0,0,,,extracted at sign-off's RC corners
22,22_clock_tree_buffers.rst,,37861,7905,eco,0.004,0.000,0.016,0,0,946473,54.7,22a: trim as run 20; core insertion 3.535 over its bound; not kept
22,22_clock_tree_buffers.rst,,37861,7905,eco,0.041,0.000,0.001,0,0,948318,54.8,22b: 25 weak clock buffers sized up; insertion 3.427; sign-off found shift hold -0.020 and was stopped
22,22_clock_tree_buffers.rst,56450,37861,7905,sign-off (complete),-3.1149,,0.018,0,0,949334,54.8,shift mode hold stage after the repair; SIGNOFF OPEN 26 passed; core setup +0.041; insertion 3.438 skew 0.593; power 53.069 mW; idle ratio 0.683
23,23_crossbar_fix_rebuild.rst,,38037,7915,eco,-0.211,-1.541,-0.034,0,0,954057,55,RTL of commit 49f1c9f; 25 clock buffers sized on a tree inside its bound; core skew 0.783; not kept
23,23_crossbar_fix_rebuild.rst,,38037,7915,eco,0.068,0.000,0.027,0,0,949142,55,23b: repair again in a scratch folder with clock sizing gated on the bound; core skew 0.547; stopped there
24,24_low_speed_fix_rebuild.rst,,37907,7915,eco,-0.003,-0.003,0.014,0,0,944800,54.6,24a: RTL of commit ffa6d70; setup margin 0.05; 20 clock buffers sized (latest sink 3.514)
24,24_low_speed_fix_rebuild.rst,,37907,7915,eco,-0.444,-0.444,0.013,0,0,944822,54.6,24b: setup margin 0.10; an unbuffered o21ai_1 with 1.8 ns slew lost 0.39 ns in the reroute
24,24_low_speed_fix_rebuild.rst,,37907,7915,eco,0.087,0.000,0.009,0,0,948082,54.7,24c: every driver past 1.5 ns buffered; sign-off found 9 SRAM outputs over 0.064 pF and was stopped
24,24_low_speed_fix_rebuild.rst,56342,37907,7915,sign-off (complete),-3.029,,0.013,0,0,948995,54.8,24d: 17 SRAM outputs buffered; SIGNOFF OPEN 26 passed; core setup +0.047; insertion 3.350 skew 0.582; power 53.233 mW; idle ratio 0.686
25,25_root_gating_rebuild.rst,,39408,8179,eco,0.069,0.000,0.032,0,0,,,root gates on every unit; leaf gates on the free clock; latest core sink 4.343 ns routed before clock sizing
25,25_root_gating_rebuild.rst,58129,39408,8179,sign-off (complete),0.070,,0.030,0,0,981211,55.8,make signoff from an empty build of ad7d0cc; SIGNOFF FAIL 26 passed (electrical row not listed at the start); insertion 3.681 skew 0.878; power 52.889 mW; idle ratio 0.333 typical 0.338 slow
26,26_gate_bank_repair_route.rst,,39318,8182,route,-1.547,-93.272,-0.073,0,0,,,make signoff from an empty build of 3470fb5; gate bank of 109 gates (idle attempt 2); tree 3.379 latest 0.494 skew; clock cells above the gates 2.769 mW typical; the repair stage's incremental route stopped with GRT-0232 after 80 minutes
26,26_gate_bank_repair_route.rst,,39318,8182,eco,-0.425,-1.471,-0.022,0,0,,56,run 26's routed database repaired again with a full global route (flow of commit 3ca67e8) at 4 threads; latest core sink 3.042 skew 0.586
27,26_gate_bank_repair_route.rst,,39365,8182,route,-1.757,-98.355,-0.092,0,0,,,make signoff from an empty build of 6b34032; release counts below their gates, synchronizers in the bank, gated test clock feed (idle attempt 3); tree 3.340 latest 0.528 skew; clock cells above the gates 1.700 mW typical; stopped by hand after 80 minutes in the repair stage's incremental route
28,28_final_rebuild.rst,,39466,8182,eco,-1.681,-68.773,-0.364,0,0,,57,make signoff from an empty build of 573bb86; repair with a full global route; latest core sink 3.895 skew 1.330; clock cells above the gates 1.781 mW typical at the tree stage
28,28_final_rebuild.rst,57687,39466,8182,sign-off (complete),-15.056,,-0.638,88,0,1022908,57.1,shift repair resumed twice (a85c38c and 115a7a6); SIGNOFF FAIL 24 passed, clocks failed, slack electrical routing open; 175 pins over slew; power 52.159 mW
29,29_repair_stages_rebuild.rst,,39466,8182,eco_final,-0.291,-0.291,0.018,0,0,,57,make signoff from an empty build of 8fbf92d taking 2862710 and 4af9ec3 before its repair stages; legalization with unchanged cells locked; one route for the functional and shift repairs; trim past diodes; final repair by sizing; core 3.124 latest 0.575 skew
29,29_repair_stages_rebuild.rst,57687,39466,8182,sign-off (complete),-0.291,-0.291,-0.006,0,0,1005495,56.5,SIGNOFF OPEN 24 passed; slack 1 setup endpoint and 1 shift hold endpoint; clocks 9 pins at 186.9 ps; electrical ULPI pads and A_REN of u_split_a; power 51.988 mW; IR 0.86%
30,30_gate_delays_final_shift.rst,57687,39466,8182,sign-off (complete),0.027,0,0.051,0,0,1010904,56.7,make signoff from an empty build of d5d71c4 taking 5dbd4d8 e9cc1e5 94d9cfb before its repair stages; SIGNOFF FAIL 24 passed on stale pending rows (slack and clocks pass in full); same database with pending updated: SIGNOFF OPEN 26 passed, routing (tool row) and electrical (ULPI pad load) open; core clock 3.134 / 0.571; power 52.079 mW; IR 0.86%
31,31_clean_rebuild_pad_load.rst,57687,39466,8182,sign-off (complete),0.027,0,0.051,0,0,1010904,56.7,make signoff from an empty build of 3ce4a1f in one make run; reports equal run 30's; SIGNOFF OPEN 27 passed with routing and electrical on tool rows; pad-load 10.000 pF; release 1.0
32,32_bank_leaves.rst,,39466,8182,sign-off (complete),0.062,0,0.053,0,0,1007799,56.6,make signoff from an empty build of cce598d; leaves above the gates merged and sized down; SIGNOFF FAIL 26 passed on clock slew (5 pins up to 174.75 ps); idle 0.133 typical 0.136 slow; core skew 0.899 ns in the own clock report; power 51.389 mW
34,32_bank_leaves.rst,,39466,8182,sign-off (complete),0.032,0,0.050,0,0,1010231,56.7,make signoff of e1524d7 resumed at the functional repair on a copy of run 32's build; far sink drivers moved; SIGNOFF FAIL 26 passed on clock slew (3 pins at 151.07 ps); idle 0.134 typical 0.136 slow; own clock report core 3.505 / 1.015 ns; power 51.408 mW
35,35_release_counts_routed_trim.rst,,39466,8182,functional final repair (stopped in the shift final repair),-0.347,-2.479,-0.879,0,not run,1007712,56.6,make signoff from an empty build of be633fc; release counts on drivers of their own and both routed trims; routed bank clock nets detoured up to 0.390 pF; core clock to 5.719 ns on the final repair extraction; ODB-0269 in the shift final repair antenna report; fourth attempt not adopted (ad431a8)
36,36_repairs_at_the_pins.rst,97282,41364,8362,sign-off (complete),-1.763,-61.215,-0.077,0,0,1074825,58.7,make signoff THREADS=12 from an empty build of e12b602 taking commits to 11364ca before the shift final repair; repairs of release 1.0 faults at the pins; SIGNOFF FAIL 25 passed on slack and clocks after the shift repair full route detoured nets; electrical also 6 signal pins over slew; not adopted
37,37_repair_routes.rst,97282,41364,8362,shift repair (flow),-0.728,-10.408,-0.139,0,0,,,make signoff THREADS=12 of 623c2da on a copy of run 36's build resumed at the shift repair; repair routes at adjustments 0.3 0.2 0 0 and 32 detoured nets routed again; functional mode on the shift repair's extraction
37,37_repair_routes.rst,97282,41364,8362,sign-off (layout groups),-0.833,-9.571,0.051,0,0,1068756,58.5,the functional final repair's route lengthened the nets of its 28 resized cells; complete sign-off run stopped by hand after setup failed; --only run of the layout's groups SIGNOFF PARTIAL 20 passed; slack and clocks fail (7 clock pins up to 238.4 ps; shift port skew 1.300 ns); reset pad p2c slew 1.268 ns; not adopted
39,39_wire_load_rebuild.rst,60567,41364,8362,functional final repair (flow; stopped by hand),-6.630,-950.911,-0.889,0,0,1097151,59.4,make signoff THREADS=12 from an empty build of dc766eb taking 868728b at the functional final repair; synthesis at the 50k wire-load model (60590 instances and 19209 buffers against run 36's 97305 and 55924); route stage -11.839 ns after the global route's diode step; the functional final repair's route detoured 90 nets in the center crossing; shift final repair and sign-off not run; not adopted
40,40_gate_bank_room.rst,60567,41364,8362,sign-off,0.081,0.000,0.053,0,0,1045782,57.8,make global-route and make eco THREADS=12 with the flow of a394442 and run 39's stages to the power grid; then make signoff THREADS=12 from the shift repair with 5c92f05 and 39314d1; shift final repair of c3de380 (clock leaves) run on a copy of the build; SIGNOFF OPEN 27 passed with routing and electrical open on their tool: rows; core skew 0.553 ns; main's layout
41,41_kept_answer_chirp_window.rst,60335,41182,8350,sign-off,0.071,0.000,0.050,0,0,1041331,57.6,make gds THREADS=12 from an empty build with the RTL of 55e82b8 and 1532e4f; shift final repair left hold -0.079 ns and core skew 0.740 ns; clock window repair of c221278 (last version run on a copy of the build) buffered 15 slow clock pins and padded or stepped 7 cells; SIGNOFF OPEN 27 passed with routing and electrical open on their tool: rows; core skew 0.578 ns; main's layout
