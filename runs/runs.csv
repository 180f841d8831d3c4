run,stage,flip-flops,netlist cells,wns_ns,tns_ns,hold_ns,overflow_tracks,area_um2,utilization_pct,drc_markers,record
01a,placed,6264,,-1.787,-35.051,-0.463,,1571713,54,,01_setup_repair.rst
01b,placed,6264,,0.575,0.000,-0.463,101,1563203,54,,01_setup_repair.rst
02,global placement,6264,,,,,,,,,02_global_place_check.rst
03a,placed,6268,,0.396,0.000,-0.397,101,1560155,54,,03_channel_blockages.rst
03b,placed,6268,,0.547,0.000,-0.370,127,,54,,03_channel_blockages.rst
04a,placed,6277,,-0.135,-0.135,-0.427,11,1560926,54,,04_port_registers.rst
04b,placed,6277,,0.429,0.000,-0.464,45,1559803,54,,04_port_registers.rst
05a,placed,6302,,0.339,0.000,-0.632,308,1561713,54,,05_synthesis_buffers.rst
05b,placed,6302,,0.427,0.000,-0.447,3,1561964,54,,05_synthesis_buffers.rst
06a,placed,6302,,0.421,0.000,-0.447,190,1563263,54,,06_placed_design.rst
06b,placed,6334,25362,0.585,0.000,-0.414,101,1580609,54,,06_placed_design.rst
07,clock trees,6352,25824,0.559,0.000,0.092,,1603287,54,,07_clock_trees.rst
08a,"global route, stock adjustments",6334,25362,0.227,0.000,0.097,156,1611571,55,,08_routing_and_eco.rst
08b,global route,6352,25824,0.599,0.000,0.099,2,1610218,55,,08_routing_and_eco.rst
08c,detailed route,6352,25824,0.660,0.000,0.028,,1610234,55,0,08_routing_and_eco.rst
08d,repairs on the routed design,6352,25824,0.659,0.000,0.121,,1614091,55,0,08_routing_and_eco.rst
09,sign-off (first whole run),,,,,-0.553,,1609398,55,,09_first_signoff.rst
10,sign-off (second whole run),6352,25824,0.572,0.000,0.090,2,1614091,55,0,10_second_signoff.rst
11a,"repairs on the routed design, scan chains closed by latches",6352,25824,0.650,0.000,0.071,2,1617278,55,0,11_third_signoff.rst
11b,sign-off (third whole run),6352,25824,0.000,0.000,0.059,2,1617278,55,0,11_third_signoff.rst
12,"sign-off (fifth whole run, SIGNOFF PASS)",6352,25824,0.000,0.000,0.059,2,1617278,55,0,12_fifth_signoff.rst
13,"sign-off (final whole run, SIGNOFF PASS, 12 bench runs)",6352,25824,0.000,0.000,0.059,2,1617278,55,0,13_final_signoff.rst
14a,"global route, floorplan of commit 62861b4 with adjustments 0.5, 0.35, 0.15, 0.15",6352,25824,0.000,0.000,0.087,7,1610151,55,,14_floorplan_channels.rst
14b,"global route, channels open at both ends (commit 7d112bf)",6352,25824,0.602,0.000,0.098,0,1610755,55,,14_floorplan_channels.rst
14c,"repairs on the routed design (commit 7d112bf)",6352,25824,0.683,0.000,0.120,0,1615030,55,0,14_floorplan_channels.rst
15,"sign-off (whole run, SIGNOFF PASS, gated scan outputs, channels open at both ends)",6352,25824,0.633,0.000,0.096,0,1615030,55,0,15_gated_scan_signoff.rst
16a,"make signoff, clean clone of commit 149ec6f (SIGNOFF PASS, lock not compared)",6352,25824,0.633,0.000,0.096,0,1615030,55,0,16_release.rst
16b,"make signoff, clean clone of commit 778162a (SIGNOFF PASS, 30 checks)",6352,25824,0.633,0.000,0.096,0,1615030,55,0,16_release.rst
16c,"extra DRC rules, layout of commit 7d112bf",,,,,,,,,0,16_release.rst
16d,"make handoff and signoff --release, same clone (SIGNOFF PASS)",6352,25824,0.633,0.000,0.096,0,1615030,55,0,16_release.rst
17a,"case 21 backlog, release 1.1 bench on release 1.0 RTL (0.716 MHz, make backlog-1.0)",,,,,,,,,,17_case21_backlog.rst
17b,"case 21 backlog, release 1.1 RTL (1.002 MHz, make backlog-1.1)",,,,,,,,,,17_case21_backlog.rst
18a,"first ECO of release 1.1 (first rule), whole sign-off, SIGNOFF PASS, not released",6308,25114,0.634,0.000,0.096,,660902,55,0,18_functional_eco.rst
18b,"second ECO (corrected rule), new cells at their mean places, partial sign-off",6317,25077,0.633,0.000,0.096,43,663856,55,,18_functional_eco.rst
18c,"second ECO, new cells spread before legalization, partial sign-off",6317,25077,0.633,0.000,0.096,0,662786,55,,18_functional_eco.rst
19a,"order proof of the corrected rule, clean clone of commit 662728f (make verification-1.1)",,,,,,,,,,19_order_proof.rst
20a,"make signoff, clean clone of commit 024bd98, release 1.1 (SIGNOFF PASS, 31 checks)",6317,25077,0.633,0.000,0.096,0,662786,55,0,20_release_1_1.rst
20b,".ci/run, fresh clone of commit 1ad19e6, empty HOME (9 steps passed, 20 min)",,,,,,,,,,20_release_1_1.rst
21a,"spare stage trial on release 1.1's layout, placement only: cells at the point, legalizer spreads them (91 clusters, widest spread 54.5 um)",,,,,,,,,,21_spare_cells.rst
21b,"spare stage trial, own sites within 18 um, 13 bins, tie cells not logic (101 clusters, 4.36%)",,,,,,,,,,21_spare_cells.rst
21c,"spare stage in the working tree before commit 940175c, spare CLK pins open, whole sign-off (FAIL structure and constrained)",6317,25077,0.633,0.000,0.096,0,687901,56,,21_spare_cells.rst
21d,"spare stage of commit 940175c, 84 clusters, whole sign-off with --record (SIGNOFF PASS, 30 checks)",6317,25077,0.633,0.000,0.096,0,687901,56,0,21_spare_cells.rst
21e,"release 1.1 configuration on its own layout, same working tree (SIGNOFF PASS, 31 checks)",6317,25077,0.633,0.000,0.096,0,662786,55,0,21_spare_cells.rst
21f,"make signoff, clean clone of commit c7ef9dd, release 1.2 first layout (SIGNOFF PASS, 31 checks); make handoff-compare failed at scan_in[0] (1.1 fF)",6317,25077,0.633,0.000,0.096,0,687901,56,0,21_spare_cells.rst
21g,"spare stage of commit 7156bee, 5 um from the ports' nets, 86 clusters, whole sign-off with --record (SIGNOFF PASS, 30 checks)",6317,25077,0.633,0.000,0.096,0,688527,56,0,21_spare_cells.rst
22a,"make signoff, clean clone of commit 132093b, release 1.2 (SIGNOFF PASS, 31 checks; spare script and its cases pass)",6317,25077,0.633,0.000,0.096,0,688527,56,0,22_release_1_2.rst
22b,"make signoff-1.1 and make signoff-1.0, clean clone of commit c7ef9dd (SIGNOFF PASS, 31 and 30 checks)",,,,,,,,,,22_release_1_2.rst
22c,"make handoff-1.1, make handoff, make handoff-compare and signoff run --release, clean clone of commit 132093b (SIGNOFF PASS)",,,,,,,,,0,22_release_1_2.rst
22d,"extra DRC rules on the release 1.2 layout, run of their own (0 markers in six tiles, 41 min)",,,,,,,,,0,22_release_1_2.rst
22e,".ci/run, fresh clone of commit 132093b, empty HOME (9 steps passed, 20 min)",,,,,,,,,,22_release_1_2.rst
23a,"power by unit, register group and clock tree of release 1.2's sign-off run (make power-report-1.2)",,,,,,,,,,23_power_release_1_2.rst
24a,"release 2.0 RTL of commit f0d3a06, frozen bench, coverage and mutants (FAIL mutants: 25 of 30 by the frozen bench)",,,,,,,,,,24_clock_gating_rtl.rst
24b,"release 2.0 RTL with the reset-start and counts benches as extra benches (28 of 30 and 18 of 20 mutants)",,,,,,,,,,24_clock_gating_rtl.rst
24c,"formal comparison of the nine gated units with release 1.1's (make gating-proofs, all proved; make gating-proofs-fault, nine counterexamples)",,,,,,,,,,24_clock_gating_rtl.rst
25a,"release 2.0 flow on release 1.1's RTL, global route (stopped, 11 tracks over at the third derandomizer channel's mouth)",6317,,0.536,0.000,0.097,11,1606564,55,,25_layout_release_2_0.rst
25b,"release 2.0 flow on release 1.1's RTL, east mouths blocked, final",6317,,0.687,0.000,0.122,0,1608358,55,0,25_layout_release_2_0.rst
25c,"release 2.0 flow on the gating RTL, final; sign-off electrical FAIL at a frame buffer's A_DIN[5] slew",6311,23258,0.574,0.000,0.121,0,,,0,25_layout_release_2_0.rst
25d,"release 2.0 flow with the slew step after the routed repairs, final",6311,23258,0.574,0.000,0.121,0,1602340,54,0,25_layout_release_2_0.rst
25e,"spare stage on the flow's final layout (FAIL: 261 logic cells without room for a cluster within 140 um)",,,,,,,,,,25_layout_release_2_0.rst
25f,"spare stage with 32 blocks of rows kept free in the channels (FAIL: one cluster moved 43 um by the legalizer)",,,,,,,,,,25_layout_release_2_0.rst
25g,"spare stage with the port registers' regions removed, 85 clusters; whole sign-off (SIGNOFF PASS after --record, 15.83 mW)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,25_layout_release_2_0.rst
26a,"make signoff, clean clone of commit 35b2cb2, release 2.0 (SIGNOFF PASS, 31 checks; power-report-case failed for want of release 1.2's sign-off folder)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,26_release_2_0.rst
26b,"signoff run --release, same clone (SIGNOFF FAIL: mutants, 25 of 30 by the frozen bench alone; 30 checks passed)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,26_release_2_0.rst
26c,"make handoff-1.2, make handoff, make handoff-compare and make views-table-2.0, same clone (PASS)",,,,,,,,,,26_release_2_0.rst
26d,"make signoff-1.2, make signoff-1.1 and make signoff-1.0, same clone (SIGNOFF PASS, 31, 31 and 30 checks)",,,,,,,,,,26_release_2_0.rst
26e,"extra DRC rules on the release 2.0 layout, run of their own (0 markers in six tiles, 39 min)",,,,,,,,,0,26_release_2_0.rst
26f,".ci/run, fresh clone of commit 35b2cb2, empty HOME (12 steps passed, 32 min on three CPUs)",,,,,,,,,,26_release_2_0.rst
26g,"make signoff, clean clone of commit 3da0ae3, release 2.0 (SIGNOFF PASS, 31 checks, make ended with 0)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,26_release_2_0.rst
26h,"signoff run --release, same clone (SIGNOFF FAIL: mutants, 25 of 30)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,26_release_2_0.rst
26i,".ci/run, fresh clone of commit 9ce8d88, empty HOME (12 steps passed, 27 min on eight CPUs)",,,,,,,,,,26_release_2_0.rst
27a,"release 2.0.1 bench, sign-off's design, bench, coverage, mutants and gatesim in runs of their own (PASS; mutants 28 of 30 and 18 of 20 by the design's own bench)",,,,,,,,,,27_release_2_0_1.rst
27b,"make reset-proofs and make reset-proofs-fault (9 proved in 18 s, 9 spoiled copies failed in 6 s)",,,,,,,,,,27_release_2_0_1.rst
27c,"make order-proof-2.0 and make order-proof-2.0-fault (rule, links and order proved in 7 min, both copies without the wait failed)",,,,,,,,,,27_release_2_0_1.rst
27d,"make handoff-spef-check on release 2.0's layout at a margin of 0.1 ns (FAIL: 24 figures, up to 0.113 ns at scan_in[6])",,,,,,,,,,27_release_2_0_1.rst
27e,"make handoff-spef-check at the margin of 0.15 ns of the integration notes (PASS, widest 0.113 ns), and its spoiled SPEF (fails as it must)",,,,,,,,,,27_release_2_0_1.rst
27f,"make test steps one by one, clean clone of commit 4e2fdc4 beside the locked files, empty HOME (12 steps passed, 23.4 min on eight CPUs)",,,,,,,,,,27_release_2_0_1.rst
27g,".ci/run with the steps side by side, trial clone, empty HOME (18 steps passed, 21.5 min on four CPUs)",,,,,,,,,,27_release_2_0_1.rst
27h,".ci/run, fresh clone of commit 11f1229, empty HOME (18 steps passed, 10.6 min on eight CPUs)",,,,,,,,,,27_release_2_0_1.rst
27i,"signoff run --record on the working tree, release 2.0.1 (SIGNOFF PASS, 30 checks, record written)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,27_release_2_0_1.rst
27l,"make signoff-1.2, make signoff-1.1 and make signoff-1.0, clean clone of commit 4e2fdc4 (SIGNOFF PASS, 31, 31 and 30 checks)",,,,,,,,,,27_release_2_0_1.rst
27j,"make signoff, clean clone of commit 7b2ab03 (SIGNOFF PASS, 31 checks; make ended with 2 on the predictor model's rx_reset run)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,27_release_2_0_1.rst
27k,"make handoff and make handoff-spef-check handoff-spef-check-cases, same clone (PASS, 14 of 15 files equal to release 2.0's, the GDS but for its dates)",,,,,,,,,,27_release_2_0_1.rst
27m,"make signoff, clean clone of commit f94049b (SIGNOFF PASS, 31 checks, every script, proof and test passed, make ended with 0, release 2.0's final DEF)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,27_release_2_0_1.rst
27n,"signoff run --release, same clone (SIGNOFF PASS, 31 checks, mutants 28 of 30 and 18 of 20 by the design's own bench)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,27_release_2_0_1.rst
27o,".ci/run, fresh clone of commit f94049b, empty HOME (18 steps passed, 13.8 min on eight CPUs beside the release run)",,,,,,,,,,27_release_2_0_1.rst
28a,"make handoff-spef-trial, working build: the router's extraction of its database with the kit's via and layer resistances (FAIL at 0.020 ns, 29 figures, widest 0.025 ns at scan_in[5] setup in shift slow)",,,,,,,,,,28_release_2_0_2.rst
28b,"make handoff, working build: the kit's extraction of the final DEF in OpenROAD, hold rows timed by the router (PASS; hold row of s_axi_rdata[26] 0.002 ns in shift fast, sign-off 0.090 ns)",,,,,,,,,,28_release_2_0_2.rst
28c,"make handoff, handoff-cases, handoff-spef-check and its cases, handoff-2.0 and the views tables, working build, hold rows timed by OpenROAD (PASS; SPEF check widest 0.000 ns; release 2.0's 15 files rebuilt byte for byte)",,,,,,,,,,28_release_2_0_2.rst
28d,"signoff run --record, working build (SIGNOFF PASS kiruna_drs-2.0.2, figures equal to release 2.0.1's)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,28_release_2_0_2.rst
28e,"make signoff, clean clone of commit a56f109 (SIGNOFF PASS, 31 checks, every script, proof and hand-off check passed, 15 hand-off files equal to the committed checksums, release 2.0's final DEF, make ended with 0)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,28_release_2_0_2.rst
28f,"signoff run --release, same clone (SIGNOFF PASS, 31 checks)",6311,23258,0.656,0.000,0.067,0,1629931,55,0,28_release_2_0_2.rst
28g,"make handoff-2.0, views-table-2.0.2, handoff-spef-trial, handoff-1.2 and handoff-compare-2.0, same clone (both committed views tables written again unchanged; trial FAIL as in 28a)",,,,,,,,,,28_release_2_0_2.rst
28h,"make signoff-1.2, signoff-1.1, signoff-1.0 and handoff-1.2, -1.1, -1.0, second clean clone of commit a56f109 (SIGNOFF PASS for each; hand-offs equal to the earlier builds in 14 of 15 files, the GDS but for its dates)",,,,,,,,,,28_release_2_0_2.rst
28i,".ci/run, fresh clone of commit a56f109, empty HOME (18 steps passed, 10.6 min with 15 CPUs beside run 28h)",,,,,,,,,,28_release_2_0_2.rst
28j,".ci/run, fresh clone of commit a56f109, empty HOME, eight CPUs alone (18 steps passed, 12.2 min)",,,,,,,,,,28_release_2_0_2.rst
29a,"release 2.1 flow and spare stage, working build (make release-2.1 release-2.1-timing; 25 taps, hold cells 1.72%, none added on the routed design)",6311,23258,0.710,0.000,0.060,0,1623158,55,0,29_release_2_1.rst
29b,"signoff run --record, working build (SIGNOFF PASS, 30 checks, 16.04 mW)",6311,23258,0.710,0.000,0.060,0,1623158,55,0,29_release_2_1.rst
29c,"hand-off with its checks, SPEF check, correlation, spare and sign-off scripts, working build (15 checksums written, SPEF check 0.000 ns, 8 endpoint sets at 0.000 ns, two capacitance corners and 14 cluster domains listed in signoff/pending)",,,,,,,,,,29_release_2_1.rst
29d,"trials of the tap plan on the fitted values (73 taps 17.22 mW; none 15.98 mW; 34, 31 and 29 taps failed the global route's overflow check by 1 to 3 tracks)",,,,,,,,,,29_release_2_1.rst
29e,"make signoff, clean clone of commit 71defca, build/ empty (rc 0, 87.5 min beside run 29g; SIGNOFF PASS kiruna_drs-2.1, 31 checks; final DEF and GDS equal to the committed digests; 15 hand-off checksums equal; SPEF check 0.000 ns; misses listed in signoff/pending)",6311,23258,0.710,0.000,0.060,0,1623158,55,0,29_release_2_1.rst
29f,"signoff run --release, same clone as 29e (SIGNOFF PASS, 31 checks, mutants 28 of 30 and 18 of 20, 24.4 min)",6311,23258,0.710,0.000,0.060,0,1623158,55,0,29_release_2_1.rst
29g,"make signoff-2.0.2, check-rc-2.1, signoff-1.2 and signoff-1.1, second clean clone of commit 71defca (release 2.0.2: SIGNOFF PASS, final DEF and GDS equal to release 2.0's digests, 15 hand-off checksums equal, SPEF check 0.000 ns, 94 min; wire values written again byte for byte; signoff-1.2 SIGNOFF PASS and its checks passed, 46 min; signoff-1.1 SIGNOFF PASS, its project checks not ended when this record was written)",,,,,,,,,,29_release_2_1.rst
29h,"make signoff-1.0, third clean clone of commit 71defca (SIGNOFF PASS, rc 0, 36 min)",,,,,,,,,,29_release_2_1.rst
29j,".ci/run, fresh clone of commit b8e47a1, empty HOME, eight CPUs beside runs 29g and 29h (19 steps passed, 13.0 min)",,,,,,,,,,29_release_2_1.rst
29i,"signoff run --only drc with the kit's extra rules, on the working build's final layout (PASS, six tiles, 0 markers, 63 min on three CPUs)",,,,,,,,,0,29_release_2_1.rst
30a,"kiruna_drs_long first layout, derandomizer and frame-buffer columns flush with the east edge, working build (global route 72 tracks over the adjusted capacity in 48 gcells)",6346,23481,,,,72,,,,30_long_1_0.rst
30b,"kiruna_drs_long 1.0 with release 1.0's east gap, signoff run --record on the working build (SIGNOFF PASS, 29 checks, 17.33 mW, record written)",6346,23472,0.250,0.000,0.021,0,1967741,55,0,30_long_1_0.rst
30c,"sign-off scripts, spares, correlation, floorplan check and their cases, macro power, hand-off with its checksums written, working build (all 7 scripts PASS, macro lead 0.257 to 0.283 ns, correlation 17 of 18 with clk_tx at slow listed, 19 cluster domains listed, 15 hand-off files)",,,,,,,,,,30_long_1_0.rst
30d,"global-route estimates of release 2.1 from the kit's extraction rules, fitted values against unscaled and scaled rules on release 2.1's own global route (16, 16 and 18 of 18 figures met)",,,,,,,,,,30_long_1_0.rst
30e,"make signoff, clean clone of commit 7d219a8, build/ empty (rc 2, 133 min beside run 30h; SIGNOFF PASS kiruna_drs-2.1, 31 checks, and kiruna_drs_long-1.0, 30 checks; both final layouts and hand-offs equal to their committed digests; every project check passed but the derivative's spoiled digest list, which changed nothing)",6346,23472,0.250,0.000,0.021,0,1967741,55,0,30_long_1_0.rst
30g,"signoff run --release, same clone as 30e (SIGNOFF PASS kiruna_drs-2.1, 31 checks, 27.5 min; SIGNOFF PASS kiruna_drs_long-1.0, 30 checks, mutants 27 of 30 and 18 of 20, 26 min)",6346,23472,0.250,0.000,0.021,0,1967741,55,0,30_long_1_0.rst
30h,"make signoff-2.0.2, signoff-1.0, signoff-1.2 and signoff-1.1, second clean clone of commit 7d219a8 (SIGNOFF PASS and exit 0 for each; 91.5, 31, 44 and 43 min)",,,,,,,,,,30_long_1_0.rst
30i,"signoff run --only drc with the kit's extra rules, on the working build's final layout of kiruna_drs_long 1.0 (PASS, 0 markers, 167 min on two CPUs)",,,,,,,,,0,30_long_1_0.rst
30j,".ci/run, fresh clone of commit 477ac8a, empty HOME, seven CPUs beside runs 30e and 30h (19 steps passed, 3 failed: two order proofs and a mutant proof found no answer within their limits of 600 and 1,200 s at a load of 23; 38 min); the three steps alone on two CPUs afterwards passed in 240, 189 and 533 s",,,,,,,,,,30_long_1_0.rst
30k,".ci/run, fresh clone of commit bb8f758, empty HOME, eight CPUs beside run 30f (22 steps passed, 13.1 min)",,,,,,,,,,30_long_1_0.rst
30f,"make signoff again in the clone of 30e at commit bb8f758, built stages reused (rc 0, 106 min; SIGNOFF PASS kiruna_drs-2.1 and kiruna_drs_long-1.0; every project script, proof and hand-off check passed, the derivative's spoiled digest list failing as it must)",6346,23472,0.250,0.000,0.021,0,1967741,55,0,30_long_1_0.rst
31a,"floorplan and scan check on the globally placed designs of release 2.1 and kiruna_drs_long 1.0, working build (3 and 4 FAIL lines: cells in the corridors and 1,990 and 1,904 cells in the macro keep-outs; both pass on the detailed placement, 14 and 13 s a stage)",,,,,,,,,,31_ci_delivered_blocks.rst
31b,".ci/run, fresh clone of commit 1f30462, empty HOME, CPUs 11 to 14 (22 steps passed, 30.1 min)",,,,,,,,,,31_ci_delivered_blocks.rst
31c,".ci/run, fresh clone of commit a79781c, empty HOME, CPUs 11 to 14 at a higher load (26 steps passed, 43.8 min; the four new steps 393 s together)",,,,,,,,,,31_ci_delivered_blocks.rst
31d,".ci/run, second fresh clone of commit 1f30462, empty HOME, CPUs 11 to 14 (22 steps passed, 28.9 min)",,,,,,,,,,31_ci_delivered_blocks.rst
32a,"release 2.2's first layout by release 2.1's flow, working build (global route 4 tracks over the adjusted capacity in 4 gcells)",6353,23483,0.757,0.000,0.089,4,,,,32_release_2_2.rst
32b,"release 2.2 with partial blockages at the latency-buffer channels' east mouths (global route 2 tracks over in 2 gcells at the lower frame buffer's mouth)",6353,23483,,,,2,,,,32_release_2_2.rst
32c,"release 2.2 with the east-edge mouth blockages 20 um short of the edge, scratch run to the global route (no overflow, 160 hold cells at the global route; the strip alone also passed with 244)",6353,23483,0.659,0.000,0.096,0,,,,32_release_2_2.rst
32d,"kiruna_drs_long 1.1 with kiruna_drs_long 1.0's settings (global route 29 tracks over in 13 gcells at the middle latency-buffer channel's east end)",6387,23889,0.177,0.000,0.094,29,,,,32_release_2_2.rst
32e,"kiruna_drs_long 1.1 scratch runs to the global route: blockage at the channels' mouths 217 in 100, over the channels at 40% 41 in 21 and at 70% 1103 in 425, landing strip 90 um 1, 75 um 9, Metal3 share 0.25 12, strip 90 um with Metal3 0.30 0",6387,23889,,,,,,,,32_release_2_2.rst
32f,"kiruna_drs_long 1.1 with the 90 um strip, blocks of rows for the spare stage and shares 0.45, 0.25, 0.10, 0.10, final RTL, working build (no overflow; 0.5, 0.30, 0.10, 0.10 ended 1 track over with this RTL)",6387,23704,0.152,0.000,0.095,0,,,,32_release_2_2.rst
32g,"signoff run --record on the working build of release 2.2 (SIGNOFF PASS, 30 checks, 16.41 mW, record written); a whole run before it had failed only the record check",6353,23601,0.684,0.000,0.049,0,682153,55,0,32_release_2_2.rst
32h,"signoff run --record on the working build of kiruna_drs_long 1.1 (SIGNOFF PASS, 29 checks, 17.82 mW, record written); a whole run before it had failed only the record check",6387,23704,0.117,0.000,0.064,0,684571,55,0,32_release_2_2.rst
32i,"make signoff, clean clone of commit bde6ce7, build/ empty (SIGNOFF PASS kiruna_drs-2.2, 31 checks; final layout and hand-off equal to their digests; every project check of release 2.2 passed but the SPEF check's unread line; stopped at the derivative)",6353,23601,0.684,0.000,0.049,0,682153,55,0,32_release_2_2.rst
32j,"make signoff-long-1.1, clean clone of commit 3d240f3, build/ empty (rc 0, 68 min; SIGNOFF PASS kiruna_drs_long-1.1, 30 checks; every project check passed)",6387,23704,0.117,0.000,0.064,0,684571,55,0,32_release_2_2.rst
32k,"make handoff-spef-check and its cases in the clone of 32i with commit fc3e859 pulled, then signoff run --release there (PASS, 5,928 figures within 0.000 ns; SIGNOFF PASS kiruna_drs-2.2, 31 checks, mutants 28 of 30 and 19 of 20, 27 min)",6353,23601,0.684,0.000,0.049,0,682153,55,0,32_release_2_2.rst
32l,"signoff run --release, clone of 32j (SIGNOFF PASS kiruna_drs_long-1.1, 30 checks, mutants 27 of 30 and 19 of 20, 32 min)",6387,23704,0.117,0.000,0.064,0,684571,55,0,32_release_2_2.rst
32m,".ci/run, fresh clone of commit 3d240f3, empty HOME, six CPUs beside the clean clones (27 steps passed, 27.3 min)",,,,,,,,,,32_release_2_2.rst
33a,"release 2.3's first layout on release 2.2's flow, RTL that counted every dropped request (spare stage stopped: 10 logic cells without room for a cluster within 140 um near u_clock_mux_cfg)",6358,,,,,0,,,,33_release_2_3.rst
33b,"release 2.3's final RTL on release 2.2's flow (global route 1 track over the adjusted capacity in 1 gcell at the west edge of the east column)",6358,23552,0.639,0.000,0.100,1,,,,33_release_2_3.rst
33c,"release 2.3 with kiruna_drs_long 1.1's global-route shares, working build (no overflow; final layout built again byte for byte in a clean clone of commit 3218c7a)",6358,23552,0.639,0.000,0.100,0,,,,33_release_2_3.rst
33d,"kiruna_drs_long 1.2 on kiruna_drs_long 1.1's flow, working build (no overflow; final layout built again byte for byte in a clean clone of commit 3218c7a)",6392,23939,0.151,0.000,0.098,0,,,,33_release_2_3.rst
33e,"signoff run --only of the layout checks on 33c and 33d (every check passed but ir, which needs the bench that was not yet written)",,,,,,,,,0,33_release_2_3.rst
33f,"signoff run --record on 33c (SIGNOFF FAIL on goals alone: power 16.719 mW against 16.5; 29 checks passed)",6358,23543,0.684,0.000,0.042,0,681124,55,0,33_release_2_3.rst
33g,"signoff run --record on 33d (SIGNOFF PASS kiruna_drs_long-1.2, 29 checks, 17.74 mW, record written)",6392,23930,0.123,0.000,0.068,0,683713,55,0,33_release_2_3.rst
33h,"release 2.3 with its clock taps held to 150 uW, working build (12 taps, 139 uW; no overflow; built again byte for byte in a clean clone of commit c5db3c3)",6358,23552,0.686,0.000,0.067,0,,,,33_release_2_3.rst
33i,"signoff run --record on 33h (SIGNOFF PASS kiruna_drs-2.3, 30 checks, 16.16 mW, record written)",6358,23543,0.684,0.000,0.057,0,676762,55,0,33_release_2_3.rst
33j,"make signoff, clean clone of commit 3be0f70, build/ empty (SIGNOFF PASS kiruna_drs-2.3, 31 checks; final layout and hand-off equal to their digests; every project check of release 2.3 passed; stopped at the derivative)",6358,23543,0.684,0.000,0.057,0,676762,55,0,33_release_2_3.rst
33k,"make signoff-long-1.2, second clean clone of commit 3be0f70, build/ empty (rc 0; SIGNOFF PASS kiruna_drs_long-1.2, 30 checks; every project check passed)",6392,23930,0.123,0.000,0.068,0,683713,55,0,33_release_2_3.rst
33l,"signoff run --release, clone of 33j (SIGNOFF PASS kiruna_drs-2.3, 31 checks, mutants 29 of 30 and 19 of 20)",6358,23543,0.684,0.000,0.057,0,676762,55,0,33_release_2_3.rst
33m,"signoff run --release, clone of 33k (SIGNOFF PASS kiruna_drs_long-1.2, 30 checks, mutants 28 of 30 and 19 of 20)",6392,23930,0.123,0.000,0.068,0,683713,55,0,33_release_2_3.rst
