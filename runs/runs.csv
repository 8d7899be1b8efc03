run,knot_width,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,source,record
r00,12,global placement,-61.2,-1412.3,-8.9,0.097 (placement),-,4365,placement estimate; area from synthesis,-
r01,12,GDS and sign-off,+37.4,0,+5.9,0,0,5360,sign-off SS and FF,r01_first_route.rst
r02,12,GDS,+25.3,0,+6.0,0,0,5317,sign-off SS and FF,r02_channel_registers.rst
r03a,14,global route,-,-,-,62 tracks,-,-,global route,r03_knot_width_14.rst
r03b,14,GDS,+19.5,0,+8.6,0,0,-,sign-off SS and FF,r03_knot_width_14.rst
r04,14,GDS after clock ECO,+19.4,0,+9.2,0,0,5874,sign-off SS and FF,r04_clock_eco.rst
r05,14,GDS and sign-off (clean make signoff),+19.4,0,+9.2,0,0,5874,sign-off SS and FF,r05_signoff.rst
r09,14,GDS and sign-off (clean make signoff at b955fd2),+19.4,0,+9.2,0,0,5874,sign-off SS and FF,r09_release_signoff.rst
r10,14,placement (repaired and legalized),-143.5,-9734,-13.2,0.098,-,-,flow estimate SS,r10_placed_timing.rst
r12,14,GDS (scan chains in tree order and hold margin 5 ps),+28.6,0,+7.4,0,0,5635,sign-off SS and FF,r12_hold_buffers.rst
r12a,14,GDS (settings of r09 rebuilt),+19.4,0,+9.2,0,0,5874,sign-off SS and FF,r12_hold_buffers.rst
r12b,14,global route (skew limit 30 ps),-,-,-,0,-,-,hold buffers only,r12_hold_buffers.rst
r12c,14,GDS (scan chains in tree order),+15.2,0,+10.0,0,0,5650,flow constraints on extracted layout,r12_hold_buffers.rst
r12d,14,global route (r12c with hold margin 0),-,-,-,0,-,-,hold buffers only,r12_hold_buffers.rst
r12e,14,global route (r12c with hold margin under 0),-,-,-,0,-,-,hold buffers only,r12_hold_buffers.rst
r12f,14,GDS (r12c without repair at global route),+18.2,0,-3.1,0,0,5556,flow constraints on extracted layout,r12_hold_buffers.rst
r12g,14,GDS (r12 with skew limit 20 ps),+4.0,0,+7.1,0,0,5688,flow constraints on extracted layout,r12_hold_buffers.rst
r12h,14,GDS (r12 with clock gates on new taps),+24.5,0,+5.9,0,0,5644,flow constraints on extracted layout,r12_hold_buffers.rst
r13,14,GDS and sign-off (mesh pitch from the core),+40.7,0,+8.2,1 (M6),0,5782,sign-off SS and FF,r13_static_drop.rst
r14,14,hand-off views of the r09 layout,-,-,-,-,-,-,hand-off read-back and self-test,r14_handoff.rst
r15,14,GDS and sign-off (3:2 floorplan),+27.8,0,+7.9,0,0,5693,sign-off SS and FF; record check failed on the old figures,r15_floorplan_3x2.rst
r17,14,GDS and sign-off (3:2 with chains in tree order and hold margin 5 ps),+28.7,0,+7.6,0,0,5520,sign-off SS and FF; record check failed on the old figures,r17_hold_on_3x2.rst
r17a,14,GDS and sign-off (3:2 with review fixes at bc5b84f),+27.2,0,+7.4,0,0,5687,sign-off SS and FF; record check failed on the old figures,r17_hold_on_3x2.rst
r19,14,GDS and sign-off (3:2 with mesh pitch from the core; drop over the stream),+19.4,0,+6.0,0,0,5497,sign-off SS and FF; record check failed on the old figures,r19_drop_on_3x2.rst
r19b,14,power and drop of r17's layout over the stream,-,-,-,-,-,-,sign-off power and ir only,r19_drop_on_3x2.rst
r20,14,GDS and sign-off (first candidate of release 1.0; clean clone of 5b43775),+19.4,0,+6.0,0,0,5497,sign-off SS and FF; SIGNOFF PASS; hand-off port arc check failed,r20_release.rst
r21,14,GDS (input port buffers kept through repair),-,-,-,0,-,-,hand-off port arcs only; dropped,r20_release.rst
r22,14,GDS and sign-off (repeater beside every input pin),+20.6,0,+7.4,0,0,5527,sign-off SS and FF; SIGNOFF PASS; hand-off port arcs within 0.6 ps,r22_port_repeaters.rst
r23,14,GDS and sign-off (release 1.0; clean clone of 3915007),+20.6,0,+7.4,0,0,5527,sign-off SS and FF; SIGNOFF PASS; hand-off and self-test pass,r23_release.rst
r24,14,ECO of revision 1.1 on the routed 1.0 layout,+20.4,0,+7.4,-,0,5528,sign-off of dcu_eco by parts (--only); the first ECO layout failed equivalence and the second passed,r24_eco_revision_1_1.rst
r25,14,GDS and sign-off of dcu and of the ECO layout dcu_eco (release 1.1; clean clone of bd1663d),+20.4,0,+7.4,0,0,5528,sign-off SS and FF; SIGNOFF PASS for dcu and dcu_eco; hand-off and self-test pass; LEF and pin table equal to 1.0,r25_release.rst
r26,14,function of the sources with revision 1.1 folded in (909 ps),-,-,-,-,-,-,lock; bench 16/16; coverage 100 %; mutants 29/30; model,r26_fold_1_1.rst
r27,14,trial of revision 1.1 at 800 ps through placement,-139.3,-17302,-12.1,0.099 (placement),-,-,placed timing by stage at SS,r27_trial_800.rst
r28,14,GDS and sign-off of the revision 2.0 RTL at 800 ps,+40.6,0,+7.0,0,0,6078,sign-off SS and FF; record failed on the 1.1 figures; port repeater check failed,r28_rtl_2_0.rst
r29,14,own checks of 2.0 (port repeaters fixed before repair; three-term port selects),-,-,-,0,-,-,own checks and placed timing; restated checks on bad inputs,r29_own_checks_2_0.rst
r30,14,GDS and sign-off (release candidate of 2.0; clean clone of 54a0106),+29.1,0,+6.5,0,0,6050,sign-off SS and FF; SIGNOFF PASS; hand-off hold arc of pix_in_ready 1.6 ps off,r30_handoff_port_arcs.rst
r31,14,GDS and hand-off (output drivers at the pins; kept AND cells at the port outputs),-,-,-,0,-,-,hand-off views and self-test pass; port arcs within 0.3 ps,r30_handoff_port_arcs.rst
r32,14,GDS and sign-off (release 2.0; clean clone of 19ad8e9),+31.5,0,+6.4,0,0,6045,sign-off SS and FF; SIGNOFF PASS; hand-off and self-test pass; pin table equal to 1.1,r32_release.rst
r33,14,GDS of run r28's sources rebuilt (clean clone of c3a4aaf) and its core_clk tree compared with that of r32,-,-,-,-,-,-,clock-tree check and tree report of both layouts; sign-off power and ir of the rebuild (1.77 % VDD as r28),r33_tree_drift.rst
r34,14,formal proofs on the RTL (surviving mutant of the log-amplitude product; output queue of 2.0 against 1.1),-,-,-,-,-,-,SBY: mutant PASS (abc pdr; c[3] fault FAIL); queue PASS (smtbmc z3 k-induction),r34_proofs.rst
r35,14,GDS (trial of the 2.1 tree: library's buffers sized by load; common points; input registers on their gate's net),-,-,-,0,-,-,clock-tree check (macro lead failed); hold classes 1512,r35_tree_2_1.rst
r36,14,GDS (trial: input gate and AXI input registers one tree level up),-,-,-,0,-,-,clock-tree check (macro lead failed); hold classes 1558,r35_tree_2_1.rst
r37,14,GDS (trial: pixel lead only; macro feeds through delay buffers; hold trim in the routed ECO),+33.6,0,+4.1,0,-,-,sign-off timing and clocks pass; parasitics failed on a name clash; hold classes 560,r35_tree_2_1.rst
r38,14,GDS (trial: AXI input registers one level up),-,-,-,0,-,-,clock-tree check; hold classes 529 (input port 210),r35_tree_2_1.rst
r39,14,GDS (trial: AXI input registers on a branch before the last chain buffer),-,-,-,0,-,-,clock-tree check; hold classes 695 (crossing 275),r35_tree_2_1.rst
r40,14,GDS (trial: r39 with the trees matched again),-,-,-5.2,0,-,-,ECO chain change after the hold trim; flow hold -5.2 ps,r35_tree_2_1.rst
r41,14,GDS (trial: delay cells for the hold repair; no AXI branch),+30.8,0,+5.0,0,-,-,sign-off timing power ir clocks pass; 71.73 mW; VDD 1.74 %; hold classes 483,r35_tree_2_1.rst
r42,14,GDS (trial: clock gates moved to their registers),+24.8,0,+6.1,0,-,-,sign-off timing power ir clocks pass; 71.74 mW; hold classes 609,r35_tree_2_1.rst
r43,14,GDS (trial: one kept common point over the chain and the transfer),-,-,-,0,-,-,clock-tree check failed: insertion 332.2 ps,r35_tree_2_1.rst
r44,14,GDS (trial: spares and revision ties merged),-,-,-,0,-,-,clock-tree check; hold classes 596,r35_tree_2_1.rst
r45,14,GDS (trial: axi_clk matched 10 ps late in BUFx2 steps),-,-,-,0,-,-,clock-tree check; hold classes 606,r35_tree_2_1.rst
r46,14,GDS and sign-off (trial: review fixes; ECO sets the chain before the hold trim),+32.8,0,+3.4,0,0,5932,SIGNOFF FAIL: goal power_mw 72.156 and record; hold classes 454,r35_tree_2_1.rst
r47,14,GDS (trial: crossing registers below the led input gate keep their time),-,-,-,0,-,-,clock-tree check (latest 245.5 ps); hold classes 430,r35_tree_2_1.rst
r48,14,GDS (trial: both common points kept with their nets),-,-,-,0,-,-,clock-tree check failed: insertion 295.4 ps,r35_tree_2_1.rst
r49,14,GDS (trial: the blend point kept with its net; leads bounded),+26.9,0,+4.7,0,-,-,sign-off timing power ir: 72.006 mW; clock slew 81.4 ps at TT failed,r35_tree_2_1.rst
r50,14,GDS (trial: SLVT flops back to LVT on pin slack alone),-,-,-,0,-,-,flow setup +5.1 ps; stopped,r35_tree_2_1.rst
r51,14,GDS (trial: the swap in batches under a 15 ps floor; settings leaves of 16),-,-,-,0,-,-,flow setup +12.1 ps; settings registers 11 ps late,r35_tree_2_1.rst
r52,14,GDS (trial: the settings leaves behind a BUFx2),+24.2,0,+2.9,0,-,-,sign-off timing power ir clocks pass; 71.68 mW; VDD 2.10 %; hold classes 431,r35_tree_2_1.rst
r53,14,GDS and sign-off (release 2.1; clean clone of 4a4e55c),+24.2,0,+2.9,0,0,5929,sign-off SS and FF; SIGNOFF PASS; hand-off and self-test pass; pin table equal to 1.1; 71.68 mW; 431 hold buffers,r53_release.rst
r54a,14,GDS (ECO trial: 2.2 on the 2.1 layout; no hold buffer),+24.2,0,-6.0,0,-,5929,sign-off timing; new crossing -6.0 ps at FF; frozen.except matched no change,r54_eco_2_2.rst
r54b,14,GDS (ECO trial: two hold buffers; no exception),+24.2,0,+3.4,0,0,5929,sign-off timing frozen DRC LVS pass; new crossing +27.7 ps at FF; 41 nets rerouted,r54_eco_2_2.rst
r54c,14,GDS (ECO trial: review fixes; buffers in order),+24.2,0,+3.4,0,-,5929,sign-off timing frozen pass; new crossing +20.4 ps at FF,r54_eco_2_2.rst
r55,14,GDS and sign-off (release 2.2; clean clone of a855bef; 2.1 rebuilt and held to its digest),+24.2,0,+3.4,0,0,5929,SIGNOFF PASS dcu and dcu_eco; cells added removed resized moved 0; 41 nets rerouted; 71.68 mW; 15 spares taken,r55_release_2_2.rst
r56,14,function (revision 2.2 folded into the sources),-,-,-,-,-,-,bench 16/16 1187 Mpx/s latency 17; coverage 100 %; mutants 29/30 control 20/20; lock pass,r56_fold_2_2.rst
r57,14,global route (3.0 outline and row budget as specified),-65.5,-309.5,-12.0,0,-,6107,placed timing SS after placement repair; output queue outside the east strip,r57_trials_3_0.rst
r58,14,global route (blend region sized to 65 %),-126.6,-390.5,-12.4,1,-,-,placed timing SS; table writer to knot addresses; one M5 overflow in the blend region,r57_trials_3_0.rst
r58m,14,global route (r58 with the mesh capped at 21.6 um),-,-,-,-,-,-,drop compare at global route: VDD 10.61 % VSS 10.55 % at default activity,r57_trials_3_0.rst
r59,14,global route (blend region at 55 %),-92.6,-281.4,-12.7,0,-,-,placed timing SS; +24.0 ps before legalization,r57_trials_3_0.rst
r60,14,global route (placement to 5 % overflow),-63.7,-196.7,-,0,-,-,placed timing SS; +34.1 ps before legalization,r57_trials_3_0.rst
r61,14,global route (cells in a region join its group),+23.8,0,-14.2,0,-,6104,placed timing SS; settings registers 302.5 ps (estimate),r57_trials_3_0.rst
r62,14,global route (crossing leaves removed with a lead move),+23.8,0,-,0,-,-,875 hold buffers at global route with a margin of 8 ps,r57_trials_3_0.rst
r63,14,GDS (delay cells in the global-route repair),+23.8,0,-,0,0,-,latest register 255.9 ps; 584 hold buffers,r57_trials_3_0.rst
r64,14,GDS and sign-off (crossing registers back on their leaves),+25.1,0,+3.4,0,0,5937,sign-off: all but record (2.x figures); 71.64 mW; drop 1.42 and 1.40 %; latest register 239.8 ps,r57_trials_3_0.rst
r65,14,GDS (hold padding in the routed ECO),+25.1,0,+3.4,0,0,-,sign-off slack only; 1754 hold buffers with the padding after the trim,r57_trials_3_0.rst
r66,14,GDS (regions lifted while the tree is built),+23.8,0,-,0,0,-,settings registers 269.4 ps,r57_trials_3_0.rst
r67,14,GDS (crossing feed beside its gate),+23.8,0,-,0,0,-,latest register 265.1 ps,r57_trials_3_0.rst
r68,14,GDS (the builder's crossing leaves behind the feed),+23.8,0,-,0,0,-,latest register 262.1 ps; 256.2 ps with a BUFx4 feed,r57_trials_3_0.rst
r69,14,GDS (a gate over crossing registers keeps its net),+23.8,0,-,0,0,-,core_clk 215.3 to 234.2 ps; K0.2 and K1.2 lead 11.5 ps,r57_trials_3_0.rst
r70,14,GDS (macro feeds two levels up; taps to 60 um),+23.8,0,-,0,0,-,K0.2 11.4 ps ahead,r57_trials_3_0.rst
r71,14,GDS (late macros take far taps),+23.8,0,-,0,0,-,K1.2 14.7 ps ahead,r57_trials_3_0.rst
r72,14,GDS and sign-off (late macros climb their own branch),+27.6,0,+4.2,0,0,5948,sign-off: all but record (2.x figures); 71.46 mW; drop 1.02 and 0.96 %; latest register 236.6 ps on sign-off parasitics; 501 hold buffers,r57_trials_3_0.rst
r73a,14,GDS and sign-off (release candidate 4cd3a4c; clone outside the project's parent),+27.6,0,+4.2,0,0,5948,SIGNOFF PASS with the lock not compared; hand-off stopped at the axi_wready fall arc (-4.5 ps),r73_release_3_0.rst
r73,14,GDS and sign-off (release 3.0; clean clone of 2a0aaec),+27.6,0,+4.2,0,0,5948,SIGNOFF PASS dcu 28 passed; every own check passed; 71.46 mW; drop 1.02 and 0.96 %; hand-off with one arc open,r73_release_3_0.rst
r74,14,ECO scripts on the 3.0 layout (eco/ empty),-,-,-,-,-,-,patch of 0 endpoints; 374 spares in 34 groups found; routing stops on the empty change,r73_release_3_0.rst
r75-t1,14,global placement (dcu_m128; halves abutted),-217.3,-7845.5,-10.2,-,-,-,one half-select register drove 56 selects,r75_trials_4_0.rst
r75-t2b,14,global route (cells on the halves' pins join the pair's region),+6.6,0,+8.2,1,-,-,wire 370040 um; tree with skew on purpose 237.4 to 274.5 ps,r75_trials_4_0.rst
r75-t9,14,global route (queue control region),+12.6,0,+8.2,18,-,-,group channel mouth 101 %,r75_trials_4_0.rst
r75-t10,14,global route (group halves cut to two bits),+21.5,0,+8.2,2,-,-,mouth 93 %,r75_trials_4_0.rst
r75-t11,14,GDS (scan port buffers; halves abutted),+21.6,0,+8.1,9,18,-,spacing faults and shorts at the ten stack joints,r75_trials_4_0.rst
r75-t12,14,GDS (halves 0.192 um apart),-,-,-,-,0,-,macro gates hung on the first tree net: latest register 310.9 ps,r75_trials_4_0.rst
r75-t14,14,GDS and sign-off (gates lifted two drivers),+10.4,0,-2.5,45,0,6148,sign-off all but hold and record; latest register 271.3 ps; 65.48 mW; drop 1.14 %,r75_trials_4_0.rst
r75-t16,14,GDS (gates lifted one driver; margin 12),-,-,-,-,0,-,latest register 240.3 ps; 1248 hold buffers,r75_trials_4_0.rst
r75-t20,14,GDS and sign-off (one driver; macro inputs 6 ps more),+20.4,0,+0.9,40,0,6099,latest register 239.0 ps (flow); 774 hold buffers,r75_trials_4_0.rst
r75-t24,14,GDS and sign-off timing (macro inputs 12 ps more),+20.5,0,+7.0,40,0,-,release candidate; latest register 240.3 ps on sign-off parasitics; 837 hold buffers,r75_trials_4_0.rst
r76,14,GDS and sign-off (release 4.0 dcu; clean clone of 3529c23),+27.6,0,+4.2,0,0,5948,SIGNOFF PASS dcu 28 passed; every own check passed; layout equal to the 3.0 digest; hand-off with one arc open,r76_release_4_0.rst
r76-m128,14,GDS and sign-off (release 4.0 dcu_m128; clean clone of 3529c23),+20.5,0,+7.0,40,0,6103,SIGNOFF PASS dcu_m128 28 passed; own checks open: latest register 240.3 ps and eight macro leads; overflow 40; 65.29 mW; drop 1.21 and 1.06 % (1.80 and 1.62 % at the assumption); hand-off passed,r76_release_4_0.rst
r77-t1,14,GDS and sign-off slack (4.1: gates in place of the 3.0 macro buffers; 3.0 placement rules),-47.6,-,+5.0,0,0,-,placed -82.8 ps; queue 126 um from its pins; latest register 270.7 ps; 752 hold buffers,r77_trials_4_1.rst
r77-t2,14,GDS and sign-off slack (chains stitched with the pins; queue control region),+29.3,0,+2.2,0,0,-,placed -90.7 ps; latest register 247.1 ps; K0.1 lead 16.0 ps; 622 hold buffers,r77_trials_4_1.rst
r77-t4,14,GDS and sign-off slack (macro buffers beside the tap drivers),+25.6,0,+7.0,0,0,-,placed -90.7 ps; latest register 223.8 ps; leads 27.7 to 50.7 ps; 597 hold buffers,r77_trials_4_1.rst
r77-t5,14,GDS and sign-off slack (setup repair after the placement's design repair),+23.0,0,+3.4,0,0,-,placed +26.6 ps; latest register 226.3 ps; four macros moved to the root net by the routed change,r77_trials_4_1.rst
r77-t6,14,GDS and sign-off (early gates behind delay buffers),+26.3,0,+4.6,0,0,5940,28 passed; record failed (62.05 mW unrecorded); every own check passed; latest 226.1 ps; 747 hold buffers,r77_trials_4_1.rst
r77-t7,14,GDS and sign-off (buffers move with their input),+22.6,0,+8.5,0,0,5935,28 passed; record failed (62.08 mW unrecorded); latest 223.0 ps; leads 22.7 to 36.5 ps; 730 hold buffers,r77_trials_4_1.rst
r78,14,GDS and sign-off (release 4.1 dcu; clean clone of 99d31e0),+22.6,0,+8.5,0,0,5935,SIGNOFF PASS dcu 28 passed; every own check passed; 62.08 mW; latest register 223.0 ps; leads 22.7 to 36.5 ps; hand-off passed with every port arc within 1.5 ps,r78_release_4_1.rst
r78-m128,14,GDS and sign-off (release 4.1 dcu_m128; clean clone of 99d31e0),+20.5,0,+7.0,40,0,6103,layout equal to its 4.0 digest; SIGNOFF PASS dcu_m128 28 passed; own checks open as in 4.0; hand-off views equal to r76 but the GDS bytes,r78_release_4_1.rst
r79-t1,14,GDS and sign-off --only logic timing layout (4.2 change; 18 spare gates),+22.6,0,+8.5,0,0,5935,18 passed; frozen 16 of 16; new paths +10.0 ps at FF; bench power DRC LVS not run,r79_trials_4_2.rst
r79-t2,14,GDS and sign-off (4.2 change; 16 spare gates),+22.6,0,+8.4,0,0,5935,29 passed; record failed on the 2.2 rows of dcu_eco; 62.09 mW; own checks passed or open as listed,r79_trials_4_2.rst
r80,14,GDS and sign-off (release 4.1 layout of dcu rebuilt; clean clone of d4f6a37),+22.6,0,+8.5,0,0,5935,layout equal to its 4.1 digest; SIGNOFF PASS dcu 28 passed; every own check passed,r80_release_4_2.rst
r80-eco,14,ECO layout and sign-off (release 4.2 dcu; clean clone of d4f6a37),+22.6,0,+8.4,0,0,5935,SIGNOFF PASS dcu_eco 29 passed; 16 spare gates and 1 flop; cells 0/0/0/0; 62.09 mW; spare reach of five taken masters open; hand-off passed,r80_release_4_2.rst
r80-m128,14,GDS and sign-off (release 4.2 dcu_m128; clean clone of d4f6a37),+20.5,0,+7.0,40,0,6103,layout equal to its 4.0 digest; SIGNOFF PASS dcu_m128 28 passed; own checks open as in 4.0; views equal to r78 but the GDS bytes,r80_release_4_2.rst
r81-t1,14,sign-off --only slack clocks electrical (rebuilt 4.1 layout; mode shift with scan_en held at 1),+22.6,0,+8.5,0,0,5935,no path from scan_en in mode shift; make scan-enable-paths failed at SS TT FF with 5937 of 5937 pins untimed,r81_scan_enable.rst
r81-t2,14,sign-off --only timing (rebuilt 4.1 layout; scan_en free in mode shift),+22.6,0,+8.5,0,0,5935,8 passed; 5937 pins timed from scan_en at each corner; shift setup SS +4749.6 ps; scan_en hold FF +26.4 ps,r81_scan_enable.rst
r81,14,GDS and sign-off (clean clone of e27d18e; stopped after dcu),+22.6,0,+8.5,0,0,5935,SIGNOFF FAIL dcu 27 passed; crossings failed on 296 unlisted reset-pin crossings of mode shift,r81_scan_enable.rst
r82,14,GDS and sign-off (4.1 layout of dcu rebuilt; clean clone of d00cd54),+22.6,0,+8.5,0,0,5935,layout equal to its 4.1 digest; SIGNOFF PASS dcu 28 passed; every own check passed; scan_en setup SS +4749.6 ps and hold FF +26.4 ps,r81_scan_enable.rst
r82-eco,14,ECO layout and sign-off (release 4.2 dcu; clean clone of d00cd54),+22.6,0,+8.4,0,0,5935,SIGNOFF PASS dcu_eco 29 passed; spare reach of five taken masters open; scan_en setup SS +4749.2 ps and hold FF +26.5 ps,r81_scan_enable.rst
r82-m128,14,GDS and sign-off (dcu_m128; clean clone of d00cd54),+20.5,0,+7.0,40,0,6103,layout equal to its 4.0 digest; SIGNOFF PASS dcu_m128 28 passed; own checks open as in 4.0; scan_en setup SS +4481.9 ps and hold FF +22.9 ps,r81_scan_enable.rst
