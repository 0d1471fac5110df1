run,record,netlist,stage reached,smp_clk wns ns (ss),smp_clk tns ns (ss),hold,overflow,drc,area um2,commit
1,01_first_synthesis.rst,first RTL,synth,,,,,,483 000 cells; 3 140 000 with macros,f4ac264 and working tree
2,02_early_constraints.rst,first RTL,synth (signoff --early),,,,,,,f4ac264 and working tree
3,03_placement_repair_time.rst,first RTL,4_place_global stopped in placer repair,,,,,,,f4ac264 and working tree
4,03_placement_repair_time.rst,first RTL,plain placement and repair_design (trial),-1.264,-20.846,,,,,f4ac264 and working tree
5,04_placement_timing.rst,first RTL,5_place_detail,-3.035,-10.873,not timed (ideal clocks),0.10,not routed,3 411 263 design; 47%,f4ac264 and working tree
6,04_placement_timing.rst,first RTL,5_place_detail with repair_timing (trial),-0.002,-0.002,not timed (ideal clocks),0.10,not routed,,f4ac264 and working tree
7,05_clock_tree.rst,first RTL,5_cts (SRAM pins fed from the leaf buffers' input nets),-1.590,-4.042,-0.251 before repair; 433 hold buffers,not routed,not routed,3 429 646 design; 47%,f4ac264 and working tree
8,05_clock_tree.rst,first RTL,5_cts (SRAM clock tree of its own),-1.560,-3.952,-0.300 before repair; 435 hold buffers,not routed,not routed,3 430 319 design; 47%,f4ac264 and working tree
9,06_routing.rst,first RTL,6_route global route and repair,-0.091,-0.158,13 more hold buffers,88 (55 cells at SRAM edges),not routed,,f4ac264 and working tree
10,04_placement_timing.rst,first RTL,5_place_detail with repair_timing and registers placed by script,0.121,0.000,not timed (ideal clocks),0.10,not routed,3 421 878 design; 47%,f4ac264 and working tree
11,04_placement_timing.rst,first RTL,5_place_detail with tie cells and test nets repaired,-0.067,-0.067,not timed (ideal clocks),0.10,not routed,,f4ac264 and working tree
12,04_placement_timing.rst,RTL of 19:36,5_place_detail with design repair after setup repair,-0.216,-0.401,not timed (ideal clocks),0.10,not routed,,f4ac264 and working tree
13,07_delay_macros.rst,first RTL,5_place_detail with the delay lines 60 um apart (trial),1.011,0.000,not timed (ideal clocks),0.10,not routed,,f4ac264 and working tree
14,05_clock_tree.rst,first RTL,5_cts (SRAM tree; branch flip-flops moved to leaves),-1.585,-4.027,-0.307 before repair; 425 hold buffers,not routed,not routed,3 430 252 design; 47%,f4ac264 and working tree
15,04_placement_timing.rst,RTL of 19:36,5_place_detail with the delay lines 60 um apart,0.172,0.000,not timed (ideal clocks),0.10,not routed,3 407 447 design; 46.9%,5df8086 (same flow and RTL)
16,06_routing.rst,first RTL (trial copy of the 18:29 stage 5 database),6_route detailed route and antenna repair,not timed,not timed,not timed,55 cells at SRAM edges (global),0 router violations; 0 antenna violations,,5df8086 (route script)
17,05_clock_tree.rst,RTL of 19:46,5_cts with the tree built by the flow (stage 5 database of 20:37),0.016,0.000,not timed (placement parasitics),not routed,not routed,,d31c152
18,06_routing.rst,RTL of 19:46,6_route global route with the stock tree and no blockage between the delay lines,not timed,not timed,not timed,9395,not routed,,645fda6
19,06_routing.rst,RTL of 19:46,global route only with the soft blockage between the delay lines 60 um apart,0.063 (after the tree),0.000,not timed,199 (23 away from SRAMs),not routed,,5d99d6c
20,06_routing.rst,RTL of 19:46,global route only with the delay lines 120 um apart and blockage,0.005 (after the tree),0.000,not timed,117 (16 away from SRAMs),not routed,,5d99d6c and working tree
21,08_first_full_pass.rst,RTL of 19:46,6_route (global-route parasitics after repair),0.578,0.000,not timed,199 (23 away from SRAMs),0 router violations; 0 antenna violations,,7ce0975
22,08_first_full_pass.rst,RTL of 19:46,7_eco (extracted before repair; global route after),-0.884 before; 0.862 after,-4.627 before; 0.000 after,58 ff ends before; none after,,0 router violations; 0 antenna violations,3 455 634 design; 48%,7ce0975
23,09_transform_length.rst,RTL at TRANSFORM_LENGTH 512,synth,,,,,,476 189 standard cells; 62 526 cells,7f13ca3
24,09_transform_length.rst,RTL at TRANSFORM_LENGTH 256,synth,,,,,,397 887 standard cells; 54 587 cells,7f13ca3 with the default at 256
25,13_ir_feed.rst,RTL of 19:46,final database of run 22 with its supply pins cut back to the met5 strap ends (signoff power and ir only),not timed,not timed,not timed,,,,7ce0975 build; pins of 358818a
26,10_cell_count.rst,RTL of 19:46,4_place_global with the &nf mapping and register arrays mapped before synth (trial),-1.101,-14.321,not timed (ideal clocks),0.10,not routed,3 423 310 design; 48%,8753c6a and working tree
27,10_cell_count.rst,RTL of 19:46,4_place_global with register names and none of the placer's repairs kept (trial),-2.455,-15.213,not timed (ideal clocks),0.10,not routed,3 421 343 design; 47%,63c55c1 and working tree
28,10_cell_count.rst,RTL of 19:46,4_place_global with register names kept in synthesis,0.960,0.000,not timed (ideal clocks),0.10,not routed,3 410 203 design; 47%,63c55c1
29,14_second_full_pass.rst,RTL of c60b63e (length 256),4_place_global without the pin register moves,0.871,0.000,not timed (ideal clocks),not routed,not routed,3 319 989 design; 47%,d3a89f8
30,14_second_full_pass.rst,RTL of c60b63e (length 256),6_route global route with pin registers placed (stopped),not timed,not timed,not timed,1 483 (67 away from SRAMs),not routed,3 340 977 design; 47%,70fd02a
31,14_second_full_pass.rst,RTL of c60b63e (length 256),6_route with DAC pins above the delay lines and a 120 um channel,0.889 (global route after repair),0.000,not timed,0,0 router violations; 0 antenna violations,,a5ba5c9 and 526b83c
32,14_second_full_pass.rst,RTL of c60b63e (length 256),clean rebuild to 6_route at 8 threads (same figures as runs 29 to 31),0.889 (global route after repair),0.000,not timed,0,0 router violations; 0 antenna violations,3 343 163 design; 47%,cc28c56
33,14_second_full_pass.rst,RTL of c60b63e (length 256),7_eco with the first clock trim (4 rounds) and signoff run,-1.101 (signoff; -1.765 at scan_out[10]),-1.306 (signoff),met in both modes at every corner,0,clean (SRAMs as black boxes),645 205 um2 cell area; 7.21 mm2 die,cc28c56 stages; checks at 35a51ff
34,14_second_full_pass.rst,RTL of c60b63e (length 256),7_eco with the trim planned on extracted arrivals (4 rounds; ECO check only),-1.886 (ECO check),-3.314 (ECO check),met (ECO check),0,not run,not run,c2aa3ea
35,15_eco_sizing.rst,RTL of c60b63e (length 256),7_eco rebuilt around sizing on extracted parasitics (5 checks; 4 routes) from the second pass's 6_route; finish; handoff; signoff run,+0.139 (signoff; ECO's last check the same),0.000 (signoff),met in both modes at every corner (+0.052 ns),0,clean (SRAMs as black boxes); 1311 slew pins at ss,647 039 um2 cell area; 7.21 mm2 die,68d27f9 ECO; 601e9de finish and checks
36,16_mutant_survivors.rst,RTL of c60b63e (length 256),signoff mutants; the bench on RTL copies with each survivor applied by hand (no flow),,,,,,,3a49ad7
37,17_tree_rebalance.rst,RTL of c60b63e (length 256),7_eco with the balancing chains taken out and two trims (6 checks; 5 routes) from the second pass's 6_route; finish; handoff; signoff run (a first try at e5bd95b stopped in round 0),+0.066 (signoff; ECO's last check the same),0.000 (signoff),met in both modes at every corner (+0.051 ns),0,clean (SRAMs as black boxes); 144 slew pins at ss,649 218 um2 cell area; 7.21 mm2 die,680efca
38,18_far_load_buffers.rst,RTL of c60b63e (length 256),every stage from an empty build folder (make signoff THREADS=14); 7_eco with midway buffers for far loads (7 checks; 6 routes); finish; handoff; signoff run,+0.100 (signoff; ECO's last check the same),0.000 (signoff),met in both modes at every corner (+0.051 ns),0,clean (SRAMs as black boxes); 43 slew pins at ss; clock report fails dac_clk at ss (insertion 3.127 ns; skew 0.602 ns),649 741 um2 cell area; 7.21 mm2 die,1aa8885
39,19_smp_clk_midway_only.rst,RTL of c60b63e (length 256),every stage from an empty build folder (make signoff THREADS=14); 7_eco with midway buffers on smp_clk nets only (7 checks; 6 routes); finish; handoff; signoff run,+0.121 (signoff; ECO's last check the same),0.000 (signoff),met in both modes at every corner (+0.051 ns),0,clean (SRAMs as black boxes); 40 slew pins at ss; clock report passes with smp_clk insertion 4.245 ns on its pending row,649 843 um2 cell area; 7.21 mm2 die,ebd0541
40,20_wire_estimates.rst,RTL of c60b63e (length 256),make route from an empty build folder at 8 threads (flow of release 1.0); extraction of 6_route at three corners; clock paths and long nets traced under four parasitic models; fit of layer R and C,not timed after routing (global route estimate on LEF layer values: +0.889),,,0 outside the SRAM edges,0 after detailed routing,3 355 321 um2 design area at 5_cts (47%),3602fbf
41,20_wire_estimates.rst,RTL of c60b63e (length 256),make signoff THREADS=12 --record in a clean clone (stages through placement at f228dc5; tree stage to ECO at d7ec8fd; final stage on at the commit after); 7_eco 3144 s (7 checks; 6 routes); finish; handoff; signoff run; own checks,+0.440 (signoff; ECO last check the same),0.000 (signoff),met in both modes at every corner (+0.051 ns),0,clean (SRAMs as black boxes); 3 slew pins at ss; clock report fails dac_clk at ss (insertion 3.141 ns; skew 0.855 ns); smp_clk insertion 4.066 ns on its pending row,673 477 um2 cell area; 7.21 mm2 die,d7ec8fd
42,21_eco_clock_clones.rst,RTL of c60b63e (length 256),make signoff THREADS=12 --record from an empty build folder in a clean clone at 6c8d525; 7_eco 1955 s (6 checks; 5 routes); finish; handoff; signoff run; own checks; signoff run --release in the project folder on the same build,+0.305 (signoff; ECO last check the same),0.000 (signoff),met in both modes at every corner (+0.051 ns),0,clean (SRAMs as black boxes); no slew pin over at any corner; SIGNOFF PASS; clock report passes with smp_clk insertion 4.132 ns on its pending row,673 270 um2 cell area; 7.21 mm2 die,6c8d525
43,22_clock_rule.rst,RTL of c60b63e (length 256),trials from release 1.1's detailed placement: tree stage with the clock rule at split limits 0.26 / 0.18 / 0.14 pF; global and detailed route of the first two; extraction and fit of the rule nets; ECO of the 0.18 pF trial through its second trim (stopped),"not timed after routing (global route after repair: -0.052 at 0.26 pF, -0.115 at 0.18 pF)",,,"first rule on every clock net: 459 cells away from the SRAM edges, stopped; FIFO entry branches apart: 0 and 24 outside the SRAM edges",not checked,,ebe01bb (working tree before it)
44,22_clock_rule.rst,RTL of c60b63e (length 256),make signoff THREADS=8 --record from an empty build folder in a clean clone at ebe01bb; 7_eco 4022 s (6 checks; 5 routes); finish; handoff; stopped during signoff run; clock report on the final database,+0.525 (ECO last check),0.000 (ECO last check),met in both modes at every corner on the ECO last check (+0.038 ns),"113 at the SRAM edges, 27 elsewhere",not run (stopped); no slew pin over on the ECO last check; clock report: smp_clk insertion 4.214 ns and skew 0.574 ns at ss; flow reverted,3 402 306 um2 design area (48%),ebe01bb
45,23_gate_copies.rst,RTL of c60b63e (length 256),trials from release 1.1's detailed placement (make place THREADS=12 at e6ebd09): tree stage with one gate; with gate copies (roots cloned or not); with the two-sided balance and three other tree shapes; global route with its balance of two trials; detailed route and ECO of one trial (stopped by GRT-0183 in its first trim),"not timed after routing (ECO check of the routed trial: +0.301)",0.000 (ECO check of the routed trial),"met on the routed trial's ECO check (+0.021 ns)","41 outside the SRAM edges on the routed trial",not checked,,7c37562 (working tree around it)
46,23_gate_copies.rst,RTL of c60b63e (length 256),make signoff THREADS=12 --record from an empty build folder in a clean clone at 48a9292; 7_eco 2964 s (7 checks; 6 routes); finish; handoff; signoff run; clock report on the final database,+0.349 (ECO last check),0.000 (ECO last check),met in both modes at every corner (+0.049 ns),"38 outside the SRAM edges (82 at them)","clean (SRAMs as black boxes); SIGNOFF FAIL on electrical: 2 slew pins of dac_clk_line_1_net at 0.5045 ns at ss; clock report: smp_clk insertion 3.687 ns and skew 0.337 ns, dac_clk skew 0.587 ns at ss; flow reverted",,48a9292
47,24_release_1_2.rst,RTL of c60b63e (length 256),tree stage trial from the detailed placement of the record run of 48a9292 (dac_clk tree rebuilt); make signoff THREADS=12 --record from an empty build folder in a clean clone at 9ebe418; 7_eco 3194 s (6 checks; 5 routes); finish; handoff; signoff run; own checks; signoff run --release in the project folder on the same build,+0.503 (signoff),0.000 (signoff),met in both modes at every corner (+0.051 ns),0,"clean (SRAMs as black boxes); no slew pin over at any corner; SIGNOFF PASS; clock report passes with smp_clk insertion 3.728 ns on its pending row; dac_clk 2.450 ns and 0.233 ns skew at ss",674 097 um2 cell area; 7.21 mm2 die,9ebe418
48,25_root_split_trial.rst,RTL of c60b63e (length 256),"trial from the detailed placement of release 1.2's record run with roots split by gate copies: tree stage (4 threads; a first form without the once-only rule stopped with GRT-0228), global route (8 threads), detailed route and ECO (12 threads) stopped in round 3",+0.198 (ECO round 3 check),0.000 (ECO round 3 check),"met in both modes at every corner on the ECO round 3 check (+0.053 ns at ff)",,"not run to sign-off; 62 slew, capacitance and fanout pins still open at round 3 (29 slew pins at ss_100C_1v60 and 2 at ff_n40C_1v95 in each mode); no far-load buffer on clock nets; one trim (47 out, 60 in); latest smp_clk register 3.411 ns at ss after round 3",,9ebe418 with the patch in the record
49,26_stop_and_fifo_repairs.rst,RTL of 8712bd1 (seven repairs; length 256),"make signoff THREADS=12 --record in a clean clone at 34430bd stopped in global route on the overflow check (57 cells away from the SRAM edges against 50); the same clone at ee4c19e (allowance 80, identical synthesis) went on through detailed route and was stopped in the ECO round 2 (round 1: no failing endpoint, 28 slew pins)",-0.232 (global route before the ECO),-1.192 (global route before the ECO),,"57 cells of one track in the congestion report, none in the router's final table",0 violations after detailed route; not signed off,,ee4c19e
50,26_stop_and_fifo_repairs.rst,RTL of 8712bd1 (seven repairs; length 256),"make signoff THREADS=12 --record in the clean clone at d59e0da, from the kept detailed route of row 49 (synthesis identical): 7_eco 5225 s (clean after 4 routes); finish; handoff; signoff run; own checks",+0.339 (signoff),0.000 (signoff),met in both modes at every corner (+0.050 ns),0,"SIGNOFF FAIL on drc alone: one npc.2 marker between abutting buf_1 and and2_0 (0.16 um); 27 checks passed; clock report passes with smp_clk insertion 3.532 ns on its pending row",678 708 um2 cell area; 7.21 mm2 die,d59e0da
51,26_stop_and_fifo_repairs.rst,RTL of 8712bd1 (seven repairs; length 256),"make signoff THREADS=12 --record in the same clone at e942e53 (release 1.3): stages to the ECO kept; 7_abutment 559 s (one cell moved, 3 nets routed again); finish; handoff; signoff run 3672 s; own checks; signoff run --release in the project folder on the same build",+0.339 (signoff),0.000 (signoff),met in both modes at every corner (+0.050 ns),0,"clean (SRAMs as black boxes); SIGNOFF PASS, 28 checks passed; clock report passes with smp_clk insertion 3.532 ns on its pending row; dac_clk 2.458 ns and 0.253 ns skew at ss",678 708 um2 cell area; 7.21 mm2 die,e942e53
52,27_take_record.rst,RTL of 772181b (take toggle cleared by the smp reset; length 256),"make THREADS=12 handoff in a clean clone at 772181b from an empty folder, then make THREADS=12 SIGNOFF_FLAGS=--record signoff at d82d770 (synthesis identical): global placement 1504 s; global route 2336 s; detailed route 2803 s; 7_eco 6768 s (clean after 5 routes); 7_abutment 397 s (one cell moved); signoff run 4002 s",+0.680 (signoff),0.000 (signoff),met in both modes at every corner (+0.051 ns),45 overflow cells at SRAM edges in global route,"clean; SIGNOFF FAIL on crossings alone (the smp reset reaches the vclk take toggle), 27 checks passed; not a release",675 930 um2 cell area; 7.21 mm2 die,d82d770
53,28_reset_cut_record.rst,RTL of d0203c5 (reset cut record on pclk; length 256),"make THREADS=12 handoff in a clean clone at d0203c5 from an empty folder (synthesis identical at 4ff2317): global placement 1334 s; tree stage 377 s; global route 4267 s; detailed route 3390 s; 7_eco 5654 s (4 routes, round 4 changed nothing); abutment 18 s (no pair); then signoff run --record -j 12 in the project folder 5346 s and the own checks",+0.741 (signoff),0.000 (signoff),met in both modes at every corner (+0.050 ns),0,"clean; SIGNOFF FAIL on electrical alone (slew of the pclk port net 0.569 ns against 0.5 at ss), 28 checks passed; not a release",677 979 um2 cell area; 7.21 mm2 die,d0203c5
54,29_reset_cut_records.rst,"RTL of 6d9bbeb (reset cut record kept through presetn alone, up to two sweeps; length 256)","make THREADS=12 handoff in a clean clone at 6d9bbeb from an empty folder, beside bench runs; stopped in the ECO when the work stopped: synthesis 201 s; global placement 1718 s; tree stage 375 s (pclk and vclk port buffers at their pins); global route 2977 s; detailed route 4912 s","-0.212 (global route, after balance)","-0.965 (global route, after balance)",not timed,1 overflow cell at an SRAM edge,6 metal spacing violations after detailed route,3 364 026 um2 design area after global placement; 7.21 mm2 die,6d9bbeb
55,30_release_1_4.rst,"RTL of 6d9bbeb (three DROP_COUNT repairs; length 256)","make THREADS=12 handoff in the clean clone of row 54 (ECO resumed from round 3's database at 12 threads: 8,820 s to round 3's repair, 5,254 s resumed; abutment 28 s; hand-off 873 s), then make THREADS=12 SIGNOFF_FLAGS=--record signoff in the project folder at 273038b (synthesis identical); own checks by their commands",+0.314 (signoff),0.000 (signoff),met in both modes at every corner (+0.050 ns),1 overflow cell at an SRAM edge in global route,"clean; SIGNOFF PASS, 29 checks passed; clock report passes with smp_clk insertion 3.657 ns on its pending row; no --release run",676 674 um2 cell area; 7.20 mm2 die,273038b
56,30_release_1_4.rst,"RTL of 6d9bbeb, tree stage with the root split (not on main)","tree stage and global route from row 55's detailed placement in a clean clone, at 4 and at 12 threads (same balance figures); detailed route started at 12 threads, stopped with the work",-0.422 (global route after balance),-1.144 (global route after balance),not timed,0,"latest smp_clk register 3.416 ns at the global route check (3.641 ns on row 54); not routed",3 364 026 um2 design area after global placement; 7.21 mm2 die,273038b
57,31_root_split_layout.rst,RTL of 6d9bbeb; tree stage with the root split (main at 3de2367),"make THREADS=12 handoff in a clean clone at e383333 from release 1.4's detailed placement (tree stage 453 s; global route 3526 s; detailed route 4518 s; ECO 11882 s clean at round 5; hand-off 865 s), then make THREADS=12 SIGNOFF_FLAGS=--record signoff in the project folder at d43db23 (3575 s of signoff run); own checks by their commands",+0.118 (signoff),0.000 (signoff),met in both modes at every corner (+0.041 ns),0 in global route,"clean; SIGNOFF PASS, 29 checks passed; smp_clk insertion 3.415 ns at ss_100C_1v60 (clock report passes); no --release run",675 295 um2 cell area; 7.20 mm2 die,d43db23
58,32_antenna_views.rst,RTL of 6d9bbeb; views stage with the measured LEF copies (main at cf6363e),"make THREADS=12 handoff in a clean clone at cf6363e from an empty folder (views 46 s; synthesis 134 s; global placement 1204 s; global route 2967 s with 455 jumpers and 2198 diodes; detailed route 4263 s, three routes); ECO rounds 0 to 2 routed (about 2.5 h), stopped during round 3 before its route ended",-0.066 (ECO round 3 timing),-0.066 (ECO round 3 timing),met (+0.017 ns at ff_n40C_1v95 in ECO round 3),"14 overflow cells at SRAM edges and 51 elsewhere in global route, left to detailed routing","0 antenna nets and 6 routing violations after detailed route; 2327 diodes; not finished, not signed off",,cf6363e
59,33_held_last_word.rst,RTL of 93bc9db (the pclk record ends a tail at the move into the output register); views stage with the measured LEF copies,"make THREADS=12 handoff in a clean clone at 93bc9db from an empty folder (views 54 s; synthesis 184 s, 54 572 cells; global placement 1699 s; tree stage 339 s; global route 3109 s with 459 jumpers and 2116 diodes; detailed route 4083 s, three routes; ECO 9674 s clean at round 6, six routes; abutment 20 s; finish 28 s; hand-off 520 s)",+0.462 (ECO round 6 timing),0.000 (ECO round 6 timing),met (+0.050 ns at ff_n40C_1v95 in ECO round 6),"12 overflow cells at SRAM edges and 41 elsewhere in global route, left to detailed routing","0 antenna nets after each ECO route; clock report passes (smp_clk insertion 3.331 ns, skew 0.540 ns at ss); not signed off",,93bc9db
