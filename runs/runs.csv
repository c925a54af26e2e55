run,commit,stage,lanes,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,record
synth_lanes3,d1ca742,synthesis (layout estimate),3,106317,18754,,15,,,,,01_trial_synthesis.rst
synth_lanes2,d1ca742,synthesis (layout estimate),2,95740,16938,,2,,,,,01_trial_synthesis.rst
place_restitch,1603fc4,global placement and scan stitching,3,,,,-215,,,,,02_scan_stitch_legalize.rst
place_legalize,1603fc4,global placement and scan stitching,3,,,,31,0,,,,02_scan_stitch_legalize.rst
place_lanes2,d58eea3,global placement and scan stitching,2,104816,20628,61.1,33.2,0,,,,03_placement_two_lanes.rst
place_scan_gate,538624c,global placement and scan stitching,2,104832,20630,61.1,37.7,0,,,,03_placement_two_lanes.rst
route_grid_m8_21p6,1de15b8,routed and extracted (final),2,,,,38.1,0,5.9,0,0,04_power_grid.rst
route_grid_m6_m8_aligned,d604fbc,routed and extracted (final),2,125582,22554,65.4,32.3,0,5.3,0,0,04_power_grid.rst
signoff_full2,1de15b8,whole sign-off,2,,,65.1,54.2,0,5.0,0,0,05_signoff_first_pass.rst
route_clock_leaves,4e4929a,routed and extracted (final),2,125594,22547,65.4,37.9,0,5.3,0,0,06_routed_clock_skew.rst
signoff_full4,4e4929a,whole sign-off,2,125594,22547,65.4,49.9,0,3.8,0,0,07_signoff_whole_run.rst
signoff_full5,4e4929a,whole sign-off,2,125594,22547,65.4,49.9,0,3.8,0,0,07_signoff_whole_run.rst
eco_tree_repair_25,4e71e4e,routed ECO trial (tree repair alone),2,,,,38.1,0,,0,0,06_routed_clock_skew.rst
eco_tree_repair_20_rounds,4e71e4e,routed ECO trial (tree repair in rounds),2,,,,37.9,0,5.1,0,0,06_routed_clock_skew.rst
top_trial_blocked,5db356e,top routing trial (two copies of the abstract),2,,,,,,,,2878,08_top_crossing.rst
top_trial,5db356e,top routing trial (two copies of the abstract),2,,,,,,,,0,08_top_crossing.rst
timing_views,6966768,timing views of the final layout (SS and FF),2,125594,22547,65.4,,,,,,09_timing_views.rst
kernel_bands,7cad4cc,synthesis (layout estimate),2,99580,24361,,1,,,,,10_kernel_bands.rst
reclose_first,7cad4cc,routed and ECO (flow),2,128210,22892,66.2,24.6,0,6.3,0,0,11_frozen_outline_reclosure.rst
reclose_gates_centred,7cad4cc,routed and ECO (flow),2,,,,44.4,0,6.9,0,0,11_frozen_outline_reclosure.rst
reclose_gate_cloned,7cad4cc,routed and ECO (flow),2,,,,44.3,0,7.4,0,0,11_frozen_outline_reclosure.rst
reclose_leaves,3af7e07,routed and ECO (flow),2,124692,22608,65.5,32.0,0,7.5,0,0,11_frozen_outline_reclosure.rst
release1,68989ed,release from a clean clone (refused: record),2,124692,22608,65.5,,,,,,12_signoff_full6.rst
signoff_full6,3af7e07,whole sign-off,2,124692,22608,65.5,45.8,0,6.9,0,0,12_signoff_full6.rst
drc_seed2,3af7e07,DRC draw (seed 2),2,,,,,,,,0,13_drc_draws.rst
function_checks_bind,511ca4e,sign-off design and bench (refused: bench reaches inside),2,,,,,,,,,14_bench_checks.rst
bench_bands_first,7cad4cc,testbench run bands (failed: table reload),2,,,,,,,,,14_bench_checks.rst
ci_3b4c77b,3b4c77b,make ci on a clean clone (passed),2,,,,,,,,,14_bench_checks.rst
reclose_trial_pins,d67a7bb,routed and ECO (flow; pin plan with the freeze RTL),2,,,,69.0,0,5.3,,,11_frozen_outline_reclosure.rst
record_partial,3af7e07,sign-off figures only (stopped for the release attempt),2,,,,,,,,,12_signoff_full6.rst
drc_seed3,3af7e07,DRC draw (seed 3; stopped after 19 windows),2,,,,,,,,,13_drc_draws.rst
release2,0d5f18d,release from a clean clone (failed: faults),2,124692,22608,65.5,45.8,0,6.9,0,0,15_release_1_0.rst
drc_seed3_full,3af7e07,DRC draw (seed 3),2,,,,,,,,0,13_drc_draws.rst
release3,da37c30,release 1.0 from a clean clone,2,124692,22608,65.5,45.8,0,6.9,0,0,15_release_1_0.rst
drc_seed4,3af7e07,DRC draw (seed 4),2,,,,,,,,0,13_drc_draws.rst
drc_seed5,3af7e07,DRC draw (seed 5),2,,,,,,,,0,13_drc_draws.rst
faults_fix_check,0d5f18d,sign-off faults only on release2's build with the slot-table fix (passed),2,,,,,,,,,15_release_1_0.rst
ci_da37c30_j11,da37c30,make ci on a clean clone with the function checks at -j 11 (passed; 19 min 12 s),2,,,,,,,,,15_release_1_0.rst
eco_trial1,978f02b,ECO on release 1.0 (plan with signature reuse; equivalence failed on the 4 flag registers),2,124872,,,32.0,0,7.5,,0,16_eco_clamp_trials.rst
eco_trial2,5d32e86,ECO on release 1.0 (whole cones copied; setup missed on the copied issue logic),2,125492,,,-36.6,-69.4,7.5,,0,16_eco_clamp_trials.rst
eco_trial3,e1b4d68,ECO on release 1.0 (reuse checked in held states),2,124879,,,32.0,0,7.5,,0,16_eco_clamp_trials.rst
record11,c2e5c69,whole sign-off of the third ECO trial (stopped by the out-of-memory killer; a CI run beside it),2,124879,,,,,,,,16_eco_clamp_trials.rst
record12,13b8bfe,whole sign-off of the third ECO trial (stopped after equiv failed on 3 flag registers),2,124879,,,,,,,,16_eco_clamp_trials.rst
eco_trial4,e283472,ECO on release 1.0 (reuse proven by an SMT solver),2,124879,,,32.0,0,7.5,,0,16_eco_clamp_trials.rst
record13,25e0299,"whole sign-off of the fourth ECO trial (FAIL: electrical, 6 slew pins on scan links)",2,124879,,,45.8,0,6.9,,0,17_signoff_release_1_1.rst
so_fix,cfe6077,ECO with scan-link buffers: --only electrical frozen equiv goals (electrical clean; goals FAIL nets_rerouted 411 > 410),2,124883,,,,,,,,18_release_1_1.rst
release4,b60f48b,release 1.1 from a clean clone (SIGNOFF PASS),2,124883,22627,66.0,45.8,0,6.9,0,0,18_release_1_1.rst
record14,2d4cc6c,whole sign-off of release 1.1 with --record (SIGNOFF PASS),2,124883,22627,66.0,45.8,0,6.9,0,0,18_release_1_1.rst
ci_dcc6af6,dcc6af6,make ci on a clean clone with an empty HOME (passed; 13 min 13 s),2,,,,,,,,,18_release_1_1.rst
ci_718c3e7,718c3e7,make ci on a clean clone with an empty HOME after the script changes (passed; 13 min 6 s),2,,,,,,,,,18_release_1_1.rst
trial_1ghz,0bb549c,final (flow timing; release 1.1's flow at 1.0 GHz),2,125775,22668,65.7,3.0,0,0.2,,0,20_trial_1ghz.rst
trial_1ghz_timing,0bb549c,sign-off timing group on the trial (FAIL: hold/shift/FF -2.6 ps on scan_in),2,125775,,,3.9,0,-2.6,,,20_trial_1ghz.rst
run2_1ghz,0bb549c,final (flow timing; uncommitted scan-port and clock-gate changes),2,134087,23353,67.2,8.8,0,8.8,,0,21_closing_1ghz.rst
run3_1ghz,0bb549c,final (flow timing; clock gates in synthesis's Vt; hold shift FF missed),2,132606,23175,66.8,16.3,0,-7.4,,0,21_closing_1ghz.rst
run4_1ghz,7c72d9e,final (flow timing; no setup from scan_in in func),2,132273,23114,66.6,13.5,0,8.5,,0,21_closing_1ghz.rst
run4_1ghz_timing,7c72d9e,sign-off timing group on run4 (FAIL: constrained crossings on scan_in),2,132273,,,22.8,0,9.5,,,21_closing_1ghz.rst
run5_1ghz,9abcb0e,final (flow timing; clock root and stream leaf steps),2,132283,23115,66.6,13.5,0,9.6,1,0,21_closing_1ghz.rst
run6_1ghz,78ef6a7,final (flow timing; registered stream outputs; stream registers 28 and 39 ps late),2,133473,23347,67.2,18.6,0,10.2,,0,21_closing_1ghz.rst
run7_1ghz,a70a8d7,final (flow timing; trees built without regard to the data paths),2,133357,23339,67.1,43.9,0,10.1,1,0,21_closing_1ghz.rst
record_1ghz,25df0d4,whole sign-off of release 2.0 with --record (SIGNOFF PASS),2,133357,23339,67.1,48.2,0,8.8,1,0,22_signoff_release_2_0.rst
ci_207c300,207c300,make ci on a clean clone with an empty HOME (passed; 14 min 6 s),2,,,,,,,,,22_signoff_release_2_0.rst
signoff_850,d56e093,sign-off timing group of release 2.0's layout under the 850 MHz limits (8 of 8 passed),2,133357,,,224.2,0,8.8,,,22_signoff_release_2_0.rst
cts_timing_off,78ef6a7,"clock tree stage alone on run6's placement: as run6 (351.8 to 369.2 ps, repeated exactly) and without regard to the data paths (313.1 to 329.9 ps)",2,,,,,,,,,21_closing_1ghz.rst
release5,7e7ae71,release 2.0 from a clean clone (SIGNOFF PASS; 1 h 26 min),2,133357,23339,67.1,48.2,0,8.8,0,0,23_release_2_0.rst
release5_850,7e7ae71,sign-off timing group of release5's layout under the 850 MHz limits (8 of 8 passed),2,133357,,,224.2,0,8.8,,,23_release_2_0.rst
release5_drc_seed2,7e7ae71,DRC draw of release5's GDS (seed 2),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed3,7e7ae71,DRC draw of release5's GDS (seed 3),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed4,7e7ae71,DRC draw of release5's GDS (seed 4),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed5,7e7ae71,DRC draw of release5's GDS (seed 5),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed6,7e7ae71,DRC draw of release5's GDS (seed 6),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed7,7e7ae71,DRC draw of release5's GDS (seed 7),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed8,7e7ae71,DRC draw of release5's GDS (seed 8),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed9,7e7ae71,DRC draw of release5's GDS (seed 9),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed10,7e7ae71,DRC draw of release5's GDS (seed 10),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed11,7e7ae71,DRC draw of release5's GDS (seed 11),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed12,7e7ae71,DRC draw of release5's GDS (seed 12),2,,,,,,,,0,23_release_2_0.rst
ci_8ac523e,8ac523e,make ci on a clean clone with an empty HOME (passed; 13 min 46 s),2,,,,,,,,,23_release_2_0.rst
release5_drc_seed13,7e7ae71,DRC draw of release5's GDS (seed 13),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed14,7e7ae71,DRC draw of release5's GDS (seed 14),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed15,7e7ae71,DRC draw of release5's GDS (seed 15),2,,,,,,,,0,23_release_2_0.rst
release5_drc_seed16,7e7ae71,DRC draw of release5's GDS (seed 16),2,,,,,,,,0,23_release_2_0.rst
ci_e7d08db,e7d08db,make ci on a clean clone with an empty HOME (passed; 12 min 59 s),2,,,,,,,,,23_release_2_0.rst
trial_tree_place,c06e8ae,placement (store read through a multiplexer tree; release 2.0's flow),2,115680,22128,64.5,-15.9,-93.5,,,,24_primitive_store_trial.rst
trial_onehot_place,c06e8ae,placement (store read through an AND-OR of a one-hot position; release 2.0's flow),2,114197,21986,64.1,-110.3,-11511.5,,,,24_primitive_store_trial.rst
trial_tree_route,c06e8ae,detailed route and power at TT (tree; 42.39 mW chip budget),2,150704,25283,71.4,-2.8,-5.0,6.0,3,0,24_primitive_store_trial.rst
trial_onehot_route,c06e8ae,detailed route and power at TT (one-hot; 42.53 mW chip budget),2,145543,24925,70.7,-7.8,-14.2,6.2,1,0,24_primitive_store_trial.rst
run1,fedbfcd,clock tree stage (scan order; store entry gates as built; clock check fails insertion and stream latency),2,129672,23527,67.6,-40.7,-74.9,10.0,,,25_clock_tree_scan_order.rst
run4,499c978,final (gates cut into parts of 20 um and 16 registers; clk skew at SS 36.8 ps; 230 test inputs over the slew limit),2,,,,58.7,0,10.4,,0,25_clock_tree_scan_order.rst
run5,a896916^,final (scan enable buffers of the copies before the trees: clk tree 363.8 to 387.3 ps; stream registers +52 and +55 ps),2,,,,,,,,,25_clock_tree_scan_order.rst
run7,a896916^,final (scan enable buffers after the trees; gates sized both ways in the ECO: clk skew at SS 46.8 ps),2,131685,24495,69.7,39.7,0,10.1,,0,25_clock_tree_scan_order.rst
run8,a896916^,final (late gates pass their step to the buffer above: clk skew at SS 42.2 ps),2,,,,37.9,0,10.1,,0,25_clock_tree_scan_order.rst
run9,a896916^,final (early gates pass their step to the buffer above as well: clk skew at SS 53.8 ps),2,,,,39.6,0,7.3,,0,25_clock_tree_scan_order.rst
run10,a896916^,final (gates lose a buffer of their own: clk skew at SS 38.6 ps),2,,,,40.2,0,10.3,,0,25_clock_tree_scan_order.rst
run11,a896916,final (early gates stepped down within their Vt: clk skew at SS 37.9 ps; the layout that is signed off),2,132061,24497,69.7,44.7,0,10.3,1,0,25_clock_tree_scan_order.rst
aim25,a896916,final (run11 with the ECO's leaf aim at 25 ps: clk skew at SS 37.9 ps; not kept),2,,,,47.4,0,10.3,,0,25_clock_tree_scan_order.rst
record21_stopped,a896916,whole sign-off with --record (stopped at four minutes: the parasitics reader refused an escaped name of a gate copy),2,,,,,,,,,26_signoff_release_2_1.rst
record21,51f5cd7,whole sign-off with --record (SIGNOFF FAIL: electrical 5 slew pins; goals chip budget 51.7 mW; faults weak_clock_tree),2,132061,24497,70.1,44.1,0,9.9,1,0,26_signoff_release_2_1.rst
trial_nested,51f5cd7,final and power at TT (entry gates behind one gate of the store; 41.7 mW chip budget; clk 65 ps late),2,132597,24296,69.3,-16.7,-22.2,6.3,,0,26_signoff_release_2_1.rst
ci_b95c7d6,b95c7d6,make ci on a clean clone with an empty HOME (passed; 12 min 48 s),2,,,,,,,,,26_signoff_release_2_1.rst
run13,fc0d20e,final (clock tree stage with the driver lookup of the scan code; final DEF byte for byte run11's),2,132061,24497,69.7,44.7,0,10.3,1,0,26_signoff_release_2_1.rst
run14,a1a92f4,final (release 2.1's netlist; scan enable drivers at the port buffer's size and the smallest SLVT gates stepped to LVT: clk skew at SS 29.9 ps; electrical group alone passes),2,,,,46.1,0,10.8,,0,27_port_mends_relayout.rst
run15,efb8811,final (port mends; stream registers +11.9 and +13.8 ps at FF with the clk root 22 um from its pin; not kept),2,,,,45.2,0,10.1,,0,27_port_mends_relayout.rst
trunk_ndr,efb8811,final (run15 with the clk trunk nets at double width and spacing: mean clk arrival unchanged; not kept),2,,,,46.0,0,10.1,,0,27_port_mends_relayout.rst
run16,6ccfb60,final (clk root fixed under its pin; constraints read again before the ECO's last repair and in the final report),2,,,,31.0,0,10.4,,0,27_port_mends_relayout.rst
run17,81ea723,final (hclk flops of an all-first-stage strip handed to the next chain; BUFx16f root settings: stream registers +4.0/+5.3 ps at SS and +8.8/+9.7 ps at FF; the layout that is signed off),2,131147,24419,69.5,47.2,0,10.1,,0,27_port_mends_relayout.rst
record22_stopped,790f7ea,whole sign-off with --record (stopped: the mutant check could not build the port timing bench on its resolved netlist),2,,,,,,,,,27_port_mends_relayout.rst
record22_stale,0f34e12,whole sign-off with --record (stopped: the pending list still held the rows that run17 closes),2,,,,,,,,,27_port_mends_relayout.rst
record22,cdbc8e8,whole sign-off with --record (SIGNOFF OPEN: 29 passed; open: goals chip budget 50.8 mW),2,131147,24419,69.9,39.1,0,10.2,,0,27_port_mends_relayout.rst
grade850_run17,cdbc8e8,make signoff-850 (timing group 8 of 8: setup +215.1 ps at SS and hold +10.2 ps at FF),2,,,,215.1,0,10.2,,,27_port_mends_relayout.rst
ci_cdbc8e8,cdbc8e8,make ci on a clean clone with an empty HOME (passed; 20 min 53 s with the last 13 minutes beside the whole sign-off),2,,,,,,,,,27_port_mends_relayout.rst
ci_12cbe55,12cbe55,make ci on a clean clone with an empty HOME (passed with four groups; 13 min 8 s; tree of 9b151d8),2,,,,,,,,,27_port_mends_relayout.rst
run14_electrical,a1a92f4,sign-off electrical group alone on run14 (13 of 14 items; the 14th the pending slew row that nothing failed under any more),2,,,,,,,,,27_port_mends_relayout.rst
stitch_stopped,7912216,place (port mends; the scan stitch stopped: strip 5 held only synchronizer first stages on hclk),2,,,,-30.8,-242.6,,,,27_port_mends_relayout.rst
root_step_first,efb8811,final (run15 with a first two-corner root step whose earliest setting was the root alone: stepped back and left the stream registers 2 ps later at SS; not kept),2,,,,,0,10.1,,0,27_port_mends_relayout.rst
hold_tree_bufx4,a6ab238,"final (end-marker hold; scripts at 81ea723: the tree of BUFx4, BUFx8 and BUFx12 came out 368 to 393 ps at SS with nine levels, stream registers +42.4/+46.3 ps at SS and +24.1/+31.0 ps at FF after the root steps; not kept)",2,131981,,,14.9,0,10.6,,0,28_end_marker_hold_relayout.rst
tree_trials,a6ab238,"clock tree stage alone on the placement of hold_tree_bufx4, four trials (builder estimate at SS: as before 368 to 393 ps; BUFx16f added 300 to 326 ps; BUFx16f root 337 to 359 ps; BUFx8 and BUFx12 alone 319 to 342 ps, which was kept)",2,,,,,,,,,28_end_marker_hold_relayout.rst
hold_stream_round,a6ab238,"final (tree of BUFx8 and BUFx12: stream registers -9.1/-5.7 ps at SS; the stream leaf round left clk skew 39.6 ps at SS; not kept)",2,131821,,,44.7,0,10.7,,0,28_end_marker_hold_relayout.rst
run18,c603b2d,"final (tree of BUFx8 and BUFx12, stream leaf round taken back: skew 31.5 ps at SS, stream registers -9.4/-5.7 ps at SS and +4.2/+8.4 ps at FF; the layout that is signed off)",2,131808,24518,69.8,44.7,0,10.7,,0,28_end_marker_hold_relayout.rst
record23,f5609a8,"whole sign-off with --record (SIGNOFF OPEN: 29 passed; open: goals chip budget 51.4 mW)",2,131808,24518,69.8,43.8,0,10.2,,0,28_end_marker_hold_relayout.rst
grade850_run18,f5609a8,"make signoff-850 (timing group 8 of 8: setup +219.8 ps at SS and hold +10.2 ps at FF)",2,,,,219.8,0,10.2,,,28_end_marker_hold_relayout.rst
ci_f5609a8,f5609a8,"make ci on a clean clone with an empty HOME (passed with four groups, the port bench with its end-marker test; 12 min 11 s)",2,,,,,,,,,28_end_marker_hold_relayout.rst
