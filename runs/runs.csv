run,commit,mac_lanes,stage,wns_ps,tns_ps,hold_ps,overflow,router_drc,signoff_drc,cells,cell_area_um2,die_um,record
r01,861ac78,4,placement,17.3,0,10.2,,,,132498,20386,246.8 x 205.7,r01_first_placement.rst
r02,cc897d7,3 and 4,synthesis,,,,,,,102026 and 121689,,,r02_lane_count.rst
r03,7f608f3,3,placement,14.8,0,10.4,,,,100826,15127,221.9 x 185.0,r03_three_lanes.rst
r04,7816049,4 and 6,bench workload,,,,,,,,,,r04_lane_counts_bench.rst
r05,b6645ae,3,mutants and coverage,,,,,,,,,,r05_mutant_survivors.rst
r06,ba10b70 (working tree),3,placement,,,,,,,,,,gated scan outputs; scan-check and reset-check-netlist pass on the placed netlist
r07,ba10b70,3,routed and GDS,14.8,0,13.2 (FF),9 tracks at global route,0,723,100751,24062,221.9 x 185.0,r07_first_signoff.rst
r08,working tree of 9fdd731,3,Vt swap and partial sign-off,21.4 (sign-off),0,13.3 (sign-off FF),,0,not run,,not kept,222.4 x 185.2,r08_vt_swap.rst
r09,98f3e86,3,GDS and views; partial sign-off and own checks,14.8,0,13.1 (FF),6 tracks at global route (none short),0,0,99664,24030,222.4 x 185.2,r09_r10_final_checks.rst
r10,bf37474,3,GDS; power grid with M7 straps,17.4,0,13.7 (FF),1 track at global route (none short),0,0,99664,24072,222.4 x 185.2,r09_r10_final_checks.rst
r11,0e73e2e,3,GDS and views; sign-off stopped at 2526 s (disk full),17.4,0,13.7 (FF),1 track at global route (none short),0,not run,99664,24072,222.4 x 185.2,r11_r13_idle_power.rst
r12,fe9f2f8 + stream change (RTL of b0260f3),3,GDS; power check,15.8,0,14.0 (FF),1 track at global route (none short),0,not run,99559,24281,222.4 x 185.2,r11_r13_idle_power.rst
r13,87b4a3d + est_ready wake-up (d1a32bc without its reset fix),3,GDS; power check,10.5,0,7.6 (FF),2 tracks at global route (none short),0,not run,99025,24070,222.4 x 185.2,r11_r13_idle_power.rst
r14,ba25878,3,release: GDS and views; SIGNOFF PASS; project checks,21.5 (sign-off),0,12.6 (sign-off FF),1 track at global route (none short),0,0,99371,24060,222.4 x 185.2,r14_release.rst
r15,db959c8,3,ECO of 1.1: GDS and views; sign-off stopped at 4411 s with frozen failing (exceptions fixed),16.6 (flow),0,13.5 (flow FF),none (28 nets routed again),0,not run,99382 (99371 and 11 added),24065,222.4 x 185.2,r15_eco_sram_gates.rst
r16,10dd3fc,3,release 1.1: both releases to GDS and views; SIGNOFF PASS on both; project checks on both,21.5 (sign-off),0,12.6 (sign-off FF),none (28 nets routed again),0,0,99382 (99371 and 11 added),24065,222.4 x 185.2,r16_release_1_1.rst
r17,10dd3fc,3,release 1.1 rebuilt: GDS and views of 1.0 and 1.1; power check and idle breakdown of 1.1,16.6 (flow),0,13.5 (flow FF),none (28 nets routed again),0,not run,99382 (99371 and 11 added),24065,222.4 x 185.2,r17_release_1_1_rebuilt.rst
r18 L1,e71ee53,3,threshold swap,11.1 (flow),0,13.5 (flow FF),,0,not run,99774,,222.4 x 185.2,r18_release_1_2_layouts.rst
r18 L2,f142f9f,3,threshold swap; views; partial sign-off slack and electrical stopped,17.9 (flow),0,13.8 (flow FF),,0,not run,99112,,222.4 x 185.2,r18_release_1_2_layouts.rst
r18 L3,3706a84,3,GDS and views; sign-off slack and electrical; project checks,19.1 (flow),0,13.4 (flow FF),5 tracks at global route (none short),0,not run,99112,23921,222.4 x 185.2,r18_release_1_2_layouts.rst
r19,eb9d38c,3,release 1.2: GDS and views; SIGNOFF PASS; project checks but the view comparison,22.3 (sign-off),0,12.7 (sign-off FF),5 tracks at global route (none short),0,0,99106,16755,222.4 x 185.2,r19_release_1_2.rst
r20,9d40bd0,3,release 1.2: GDS and views; SIGNOFF PASS; every project check,22.3 (sign-off),0,12.7 (sign-off FF),5 tracks at global route (none short),0,0,99106,16755,222.4 x 185.2,r20_release_1_2.rst
r21,fadf49e (database of 9d40bd0),3,release 1.2's routed database timed at 833 ps (before and after its threshold swap),-89.6 / -88.9 (flow),-82.3 ns / -354.8 ns,,,,,116833,,222.4 x 185.2,r21_period_study.rst
r22 L1,7d9782a,3,threshold swap; sign-off slack clocks electrical sdc constrained,2.7 (sign-off),0,13.5 (sign-off FF),2 tracks at global route (none short) and 1 after repair,0,not run,103564,17274,222.4 x 185.2,r22_release_1_3_layouts.rst
r22 L2,e03a87e,3,threshold swap,6.3 (flow),0,13.3 (flow FF),none at global route and none after repair,0,not run,103343,17311,222.4 x 185.2,r22_release_1_3_layouts.rst
r22 L3,ff733b5,3,threshold swap,13.0 (flow),0,12.8 (flow FF),2 tracks at global route (none short) and 1 after repair,0,not run,102107,17160,222.4 x 185.2,r22_release_1_3_layouts.rst
r22 L4,a2cb779,3,threshold swap; views; project checks (release run r23 rebuilt it),2.9 (flow),0,13.1 (flow FF),3 tracks at global route (none short) and after repair not in the logs,0,not run,103453,17305,222.4 x 185.2,r22_release_1_3_layouts.rst
r23,b573e5d,3,release 1.3: GDS and views; SIGNOFF FAIL on rtl alone (listed as tool); every project check,8.8 (sign-off),0,12.8 (sign-off FF),3 tracks at global route (none short) and after repair not in the logs,0,0,103447,17305,222.4 x 185.2,r23_release_1_3.rst
r24,b573e5d (r23's database),3,sign-off rtl alone with patience = 3: PASS 7 of 7,,,,,,,103447,,222.4 x 185.2,r23_release_1_3.rst
r25,df0ec81,3,release 1.3 with patience = 3: stopped after 18 minutes to take the survivor cases in,,,,,,,,,,r25_r27_release_1_3.rst
r26,e7ac6e0,3,release 1.3 with the survivor cases: SIGNOFF FAIL on rtl alone (its pending row over a passing item); every project check,8.8 (sign-off),0,12.8 (sign-off FF),3 tracks at global route (none short) and after repair not in the logs,0,0,103447,17305,222.4 x 185.2,r25_r27_release_1_3.rst
r27,c5547f6,3,release 1.3: GDS and views; SIGNOFF PASS; every project check,8.8 (sign-off),0,12.8 (sign-off FF),3 tracks at global route (none short) and after repair not in the logs,0,0,103447,17305,222.4 x 185.2,r25_r27_release_1_3.rst
r28,c5547f6,3,release 1.3 rebuilt on a replaced machine: views byte for byte as r27's; no sign-off,,,,3 tracks at global route (none short) and after repair not in the logs,,,103447,17305,222.4 x 185.2,r28_rebuild_on_replaced_machine.rst
r29,e1ce2ef,3,release 1.3's placement from the clock tree with rpt_ready's hold margin at 5 ps and the swap keeping 80 ps on the control units: to 8_vt; no sign-off,16.0,0,12.0,none at global route and after repair not in the logs,,,,17353,222.4 x 185.2,r29_swap_margin_and_rpt_ready.rst
r30 B1,6b0b8ce,3,base with 57 spare clusters and release 1.3's swap: to 8_vt; ECO trials on it; no sign-off,12.2 (flow),0,13.8 (flow FF),5 tracks at global route (none short),0,not run,103447,17411,222.4 x 185.2,r30_spare_base_and_eco.rst
r30 B2,5b52e15,3,base with rpt_ready's hold margin and the swap's control margin: to 8_vt and the ECO; sign-off slack passes and electrical fails on one slew,13.8 (flow),0,13.2 (flow FF),3 tracks at global route (none short),0,not run,103447,17353,222.4 x 185.2,r30_spare_base_and_eco.rst
r30 B3,47d8ecc,3,base with port drivers kept from the swap: to 8_vt and the ECO (built again by r31),13.8 (flow),0,13.2 (flow FF),3 tracks at global route (none short),0,not run,103447,17353,222.4 x 185.2,r30_spare_base_and_eco.rst
r31,47d8ecc,3,release 1.4: base and ECO with GDS and views; base SIGNOFF PASS; ECO SIGNOFF FAIL on coverage and mutants (stray-answer bench); every project check of both,19.5 (sign-off),0,13.2 (sign-off FF),3 tracks at global route (none short),0,0,103447,17477,222.4 x 185.2,r31_r32_release_1_4.rst
r32,ae2b31b,3,release 1.4: base and ECO with GDS and views; base SIGNOFF PASS; ECO SIGNOFF FAIL on coverage and mutants (the bench's last line); every project check of both; ECO DRC with seed 2 passing and seed 3 not ended at the record,19.5 (sign-off),0,13.2 (sign-off FF),3 tracks at global route (none short),0,0,103447,17477,222.4 x 185.2,r31_r32_release_1_4.rst
r33 A,working tree before 46a4ee9,3,release 1.5's first layout with the register port's pin mask: to 8_vt and views; sign-off slack and electrical pass; floorplan check fails on the Gram store's dense cluster (25.0 um),20.1 (sign-off),0,13.2 (sign-off FF),2 tracks at global route (none short),0,not run,103309 (synthesis),17588 (flow),222.4 x 185.2,r33_r36_release_1_5.rst
r33 B,46a4ee9,3,release 1.5's RTL: to 8_vt and views; floorplan check fails as in A,19.0 (flow),0,13.7 (flow FF),2 tracks at global route (none short),0,not run,103327 (synthesis),17595 (flow),222.4 x 185.2,r33_r36_release_1_5.rst
r33 C,92ae0f4,3,release 1.5 with the spare rule for small units: to 8_vt and views; floorplan check 50 of 50,16.6 (flow),0,12.9 (flow FF),5 tracks at global route (none short),0,not run,103327 (synthesis),17597 (flow),222.4 x 185.2,r33_r36_release_1_5.rst
r34,222c86e,3,release run of r33 B's database: stopped once r33 B's floorplan failure was known,,,,2 tracks at global route (none short),0,not run,,,222.4 x 185.2,r33_r36_release_1_5.rst
r35,92ae0f4,3,release 1.5: r33 C's database with GDS and views; SIGNOFF FAIL on mutants alone (the short cfg reset bench did not build flat); every project check but check-release-views (core_clk's mean arrival +12.1 ps at SS),21.5 (sign-off),0,13.1 (sign-off FF),5 tracks at global route (none short),0,0,103321,17453,222.4 x 185.2,r33_r36_release_1_5.rst
r36,007be25,3,release 1.5: the database of r35 byte for byte with GDS and views; SIGNOFF PASS; every project check but check-release-views (core_clk's mean arrival +12.1 ps at SS),21.5 (sign-off),0,13.1 (sign-off FF),5 tracks at global route (none short),0,0,103321,17453,222.4 x 185.2,r33_r36_release_1_5.rst
r37 A,working tree of c20ed30,3,release 1.6's RTL: to 8_vt and views; check-release-views fails on core_clk's mean arrival (+11.5 ps at SS),11.0 (flow),0,13.4 (flow FF),,0,not run,102926 (synthesis),,222.4 x 185.2,r37_r39_release_1_6.rst
r37,c20ed30,3,release run of r37 A's database: SIGNOFF PASS; project floorplan check fails on a free core_clk spare cluster 27.5 um from the wake logic; check-release-views fails,18.0 (sign-off),0,13.2 (sign-off FF),,0,0,102926,,222.4 x 185.2,r37_r39_release_1_6.rst
r38 A,working tree of d4da969,3,the free core_clk clusters chosen at the end of placement: to 8_vt and views; floorplan check 50 of 50; core_clk's mean arrival +6.7 ps at SS,18.8 (flow),0,12.2 (flow FF),,0,not run,102926 (synthesis),,222.4 x 185.2,r37_r39_release_1_6.rst
r38,d4da969,3,release 1.6: r38 A's database with GDS and views; SIGNOFF FAIL on rtl alone (second reading of the RTL); every project check but check-release-views,22.4 (sign-off),0,13.7 (sign-off FF),,0,0,102926,17495,222.4 x 185.2,r37_r39_release_1_6.rst
r39,67b288a,3,release 1.6 with time-outs six times over: the database of r38 byte for byte; SIGNOFF FAIL on rtl alone; every project check but check-release-views,22.4 (sign-off),0,13.7 (sign-off FF),,0,0,102926,17495,222.4 x 185.2,r37_r39_release_1_6.rst
r40,3369f0b,3,release 1.6's database rebuilt (8_vt.def byte for byte) and sign-off's rtl check alone: fails as in r38 (second reading pairs no unpacked array's register),,,,,,not run,102926 (synthesis),,222.4 x 185.2,r40_r42_rtl_check.rst
r41,3369f0b,3,the rtl check alone on r40's netlist with spare clusters c46 and c48's clocks exchanged (no layout): fails the same way,,,,,,not run,,,222.4 x 185.2,r40_r42_rtl_check.rst
r42,c20ed30,3,r37's database rebuilt and the rtl check alone: passes (7 of 7 items),,,,,,not run,102926 (synthesis),,222.4 x 185.2,r40_r42_rtl_check.rst
