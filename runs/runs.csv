run,date,commit,level,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,utilization %,note
corr_synth_1,2026-12-21,uncommitted,mda_corr,synthesis,0.15,,,,,204990,,first count: 13175 cells (12577 without buffers); sets the outline (runs/corr_outline.rst)
corr_place_1,2026-12-21,uncommitted,mda_corr,detailed placement (failed check),,,,,,,,scan output buffers had no supply; stitch now runs global_connect (runs/corr_placed.rst)
corr_place_2,2026-12-21,uncommitted,mda_corr,detailed placement,1.018,0.000,-0.190,,,243235,48.0,ideal clocks; equivalence proved; early sign-off PARTIAL with 4 groups passed (runs/corr_placed.rst)
corr_route_1,2026-12-21,uncommitted,mda_corr,routed and streamed,1.388,0.000,0.070,0,0,,,sign-off timing FAIL on electrical: pk_data[31] had no port buffer behind its dont_touch register (runs/corr_routed.rst)
corr_route_2,2026-12-21,uncommitted,mda_corr,routed and streamed,1.405,0.000,0.070,0,0,251175,49.6,sign-off timing and layout pass; SRAM clock 0.51 ns ahead of its launching registers; views written (runs/corr_routed.rst)
corr_scan_shift_1,2026-12-21,uncommitted,mda_corr,routed netlist,,,,,,,,scan shift of the routed and placed netlists passes: chains 501 501 501 498 traced and equal to the stitch; rst_n pulse clears all 2001 flops; cut chain and registered reset fail as they must (runs/scan_shift.rst)
corr_xprop_1,2026-12-21,uncommitted,mda_corr,routed netlist,,,,,,,,four-state run passes: controls known from reset through one pair; only scan_out[0] unknown; floating reset on u_ctrl.state_q[1] fails as it must (runs/xprop.rst)
top_scan_shift_1,2026-12-21,uncommitted,mda_top,placed netlist,,,,,,,,scan shift of the placed top with the routed partition under it passes: 25 chains (452 x7 445 117 and 501 501 501 498 per partition) equal to both stitch reports; cut chain and registered reset and moved bypass fail as they must (runs/scan_shift.rst)
top_scan_trace_trial,2026-12-21,uncommitted,mda_top,trial placement (failed check),,,,,,,,chain 8 ends on u_rp_frontend.u_ack_sync.meta; SCAN_SYNC_FIRST loses its $* in make so the stitch guard never acts (runs/scan_shift.rst)
top_xprop_1,2026-12-21,uncommitted,mda_top,placed netlist,,,,,,,,four-state run passes: lk_ready res_valid rp_ack known from reset; ID read gives 4d440110; scan_out bits unknown only; floating reset on u_ingest.state[1] fails as it must (runs/xprop.rst)
flat_trial_1,2026-12-21,uncommitted,mda_top + 4 x mda_corr,placed top with routed partitions (flat),0.642,0.000,-0.582,,,389016,36.1,flat timing FAIL on hold only: bank and surface SRAM A_DIN with ideal clocks; rst_n reaches partitions at 4.67 ns against its 3.40 ns budget; top parasitics estimated; partition budgets proposed (runs/flat_timing.rst)
clock_report_trial_1,2026-12-21,uncommitted,mda_top + 4 x mda_corr,placed top (no tree),,,,,,,,clock report FAIL as it must: clk drives 3629 cells straight from its port; partition latency 1.169 ns slow in its own sign-off (runs/clocks.rst)
top_synth_1,2026-12-21,uncommitted,mda_top,synthesis,0.07,,,,,300962,,first count: 16958 cells (15813 without buffers); sets H and W (runs/top_floorplan.rst)
top_place_w2915,2026-12-21,uncommitted,mda_top,global route,,,,3291,,391997,49.8,W from 52% utilization; detector strip 61.7 um; 3027 of the overflow in the west channel (runs/top_floorplan.rst)
top_place_adjust,2026-12-21,uncommitted,mda_top,global route,,,,593,,,,shared global-route adjustments (Metal2 0.65 / Metal3 0.5); 581 in the west channel (runs/top_placed.rst)
top_place_stitch,2026-12-21,uncommitted,mda_top,global route,,,,6,,,,chains stitched before global placement (runs/top_placed.rst)
top_place_density,2026-12-21,uncommitted,mda_top,global route,,,,2,,,,placement density 0.60 (runs/top_placed.rst)
top_place_1,2026-12-21,uncommitted,mda_top,global route,0.875,0.000,-0.236,0,,389016,36.1,ideal clocks; hold into bank data pins open until the tree; early sign-off PARTIAL (runs/top_placed.rst)
corr_signoff_1,2026-12-21,uncommitted,mda_corr,sign-off (whole),1.405,0.000,0.070,0,0,251175,49.6,SIGNOFF FAIL: structure (pt_cfg[15:11] unread) and record (no runs/signoff.csv row) (runs/corr_signoff.rst)
corr_signoff_2,2026-12-21,uncommitted,mda_corr,sign-off (whole),1.405,0.000,0.070,0,0,251175,49.6,SIGNOFF PASS with 28 checks; reserved pt_cfg bits allowed; figures recorded (runs/corr_signoff.rst)
corr_place_3,2026-12-21,uncommitted,mda_corr,detailed placement,0.988,0.000,-0.198,,,243396,50.4,outline 588.0 x 1020.6 um from the routed cell area at 52% (runs/corr_outline_52.rst)
corr_route_3,2026-12-21,uncommitted,mda_corr,routed and streamed,1.392,0.000,0.080,0,0,249874,51.8,sign-off timing passes; 138 hold buffers; SRAM clock 0.49 ns ahead; views written (runs/corr_outline_52.rst)
top_cts_1,2026-12-21,uncommitted,mda_top,global route,0.750,0.000,0.092,5,,,,first tree: bank port clocks 0.28 to 0.57 ns ahead of their registers; partition 3's diodes legalized up to 834 um away; overflow in the west channel (runs/top_routed.rst)
top_grt_diodes,2026-12-21,uncommitted,mda_top,global route,,,,4,,,,diodes legalized alone beside their pins and locked; 4 tracks over at the mouth of pin channel 1 (runs/top_routed.rst)
top_grt_mouths,2026-12-21,uncommitted,mda_top,global route,,,,1,,,,soft blockages on the pin channels' mouths into the west channel; 1 track over at the mouth of the south strip (runs/top_routed.rst)
top_grt_corner,2026-12-21,uncommitted,mda_top,global route,,,,5,,,,soft blockage on the south strip's mouth too; 5 tracks over in the west channel beside partition 0's pins (runs/top_routed.rst)
top_route_1,2026-12-21,uncommitted,mda_top,routed and streamed,1.046,0.000,0.079,0,44,,,west channel 73 um; 44 router violations at the notch pins (runs/top_routed.rst)
top_route_2,2026-12-21,uncommitted,mda_top,routed and streamed,0.953,0.000,0.064,6,0,,,notch pins one spacing inside the edge; sign-off timing FAIL: 5 scan inputs without port buffer and the shift crossing timed for hold (runs/top_routed.rst)
top_route_3,2026-12-21,uncommitted,mda_top,routed and streamed,0.930,0.000,0.017,2,0,408026,37.9,port buffers and shift crossing bound; sign-off timing and layout PASS; IR drop 0.19%; merged GDS checked (runs/top_routed.rst)
top_mutants_2,2026-12-21,uncommitted,mda_top,mutants,,,,,,,,27 of 30 and 17 of 20 caught; survivors 10 91 111 caught by new cases; 5 18 28 94 102 110 shown unobservable or power and timing only (runs/mutants.rst)
corr_mutants_2,2026-12-21,uncommitted,mda_corr,mutants,,,,,,,,27 of 30 and 20 of 20 caught through the top bench; survivors 28 98 caught by new cases; 3 5 12 shown unobservable (runs/mutants.rst)
top_place_w2848_regs,2026-12-21,2659a4d (branch floorplan-52),mda_top,detailed placement,-5.032,-322.288,-0.101,,,408797,52.8,W from 52%; regions held only registers so the detector logic went into the pin channels (runs/top_floorplan_52.rst)
top_place_w2848,2026-12-21,2659a4d (branch floorplan-52),mda_top,global route,-1.731,-6.900,-0.162,20183,,401842,51.9,regions with their logic; register file and scheduler spread west; 8418 in the west channel (runs/top_floorplan_52.rst)
top_place_w2918,2026-12-21,2659a4d (branch floorplan-52),mda_top,global route,-0.575,-0.575,-0.173,7969,,396367,44.6,W from the logic east of the column at 0.80; register file in the fit region; 2660 under the column (runs/top_floorplan_52.rst)
top_place_w2918_ports,2026-12-21,2659a4d (branch floorplan-52),mda_top,global route,0.239,0.000,-0.185,4863,,394819,44.5,port area for partitions 2 and 3; 1933 under the column and 1303 in the west channel; 52% missed (runs/top_floorplan_52.rst)
top_place_w2924_band,2026-12-21,2659a4d (branch floorplan-52),mda_top,global route,-1.553,-8.300,-0.154,9552,,397045,44.2,read band for partitions 2 and 3 and fit against the column; the fit's own repair buffers pushed into pin channel 3-4 (3305 there) (runs/top_floorplan_52.rst)
top_place_w2933_regions,2026-12-21,2659a4d (branch floorplan-52),mda_top,global route,0.132,0.000,-0.174,589,,397929,43.6,repair cells join their loads' region; peak ports and reset synchronizer in the fit region; pair scheduler left in the west channel (314 there) (runs/top_floorplan_52.rst)
top_place_w3046_committed,2026-12-21,2659a4d (branch floorplan-52),mda_top,global route,0.688,0.000,-0.221,0,,387431,35.3,committed arrangement without regions at the 588.0 um partition; strip 150.51 um; for comparison (runs/top_floorplan_52.rst)
top_signoff_timing_1,2026-12-21,uncommitted,mda_top,sign-off timing,0.957,0.000,-1.565,,,,,FAIL slack and electrical: scan_in[4:8] without port buffer (hold -0.017 fast); shift SDC timed the rp_clk/clk crossing for hold (runs/top_routed.rst)
top_signoff_timing_2,2026-12-21,uncommitted,mda_top,sign-off timing,0.930,0.000,0.017,,,,,PARTIAL with 8 groups passed (runs/top_signoff.rst)
top_signoff_layout_1,2026-12-21,uncommitted,mda_top,sign-off layout,,,,,0,408030,,PARTIAL with 7 groups passed; IR drop 0.19% (2.23 mV); 76.1 mW (runs/top_signoff.rst)
top_signoff_1,2026-12-21,uncommitted,mda_top,whole sign-off,0.930,0.000,0.017,2,0,408030,37.9,"FAIL on gatesim (final netlist from seed1; frame 0), structure (14 unread inputs, now allowed) and record; drc lvs levels rtl mutants pass (runs/top_signoff.rst)"
release_1_corr,2026-12-21,ef89a90,mda_corr,sign-off (whole),1.298,0.000,0.082,0,0,251606,52.1,SIGNOFF PASS with 28 checks; figures recorded (runs/release_1.rst)
release_1_top,2026-12-21,ef89a90,mda_top,sign-off (whole),0.979,0.000,0.015,0,0,408385,37.2,SIGNOFF PASS with 30 checks; floorplan check fails utilization against 52% (runs/release_1.rst)
release_1_flat,2026-12-21,ef89a90,mda_top + 4 x mda_corr,flat timing (routed),0.981,0.000,0.015,,,,,both modes at slow and fast pass (runs/release_1.rst)
release_1_place_corr,2026-12-21,ef89a90,mda_corr,detailed placement,1.021,0.000,-0.192,,,,,"placed stage of the release build, ideal clocks (make timing-mda_corr)"
release_1_place_top,2026-12-21,ef89a90,mda_top,detailed placement,0.893,0.000,-0.219,,,,,"placed stage of the release build, ideal clocks (make timing-mda_top)"
eco_corr_signoff_1,2026-12-21,8266011 (ECO scripts not yet committed),mda_corr_eco,sign-off (whole),1.298,0.000,0.082,,0,251621,52.1,ECO of the invalid mark: 3 cells added 1 removed 0 moved 11 nets rerouted; SIGNOFF FAIL on record only (no runs/signoff.csv row) (runs/eco_layout.rst)
eco_corr_signoff_2,2026-12-21,8266011 (ECO scripts not yet committed),mda_corr_eco,sign-off (whole),1.298,0.000,0.082,,0,251621,52.1,SIGNOFF PASS with 30 checks; frozen and goals pass; figures recorded (runs/eco_layout.rst)
eco_flat_1,2026-12-21,8266011 (ECO scripts not yet committed),mda_top + 4 x mda_corr_eco,flat timing (routed),0.981,0.000,0.015,,,,,both modes at slow and fast pass with the ECO partition (runs/eco_layout.rst)
eco_top_signoff_1,2026-12-21,8266011 (ECO scripts not yet committed),mda_top_eco,sign-off (whole; stopped),,,,,,,,[frozen] against build/mda_top/final.def is an error since the top's DEF is the frozen one; table removed (runs/eco_layout.rst)
eco_top_signoff_2,2026-12-21,8266011 (ECO scripts not yet committed),mda_top_eco,sign-off (whole),0.979,0.000,0.015,,0,408385,37.2,SIGNOFF FAIL on goals die_area_um2 only (frozen outline; pending row names mda_top); levels pass on the ECO partition; IR drop 0.191%; figures recorded (runs/eco_layout.rst)
top_fp_A,2026-12-21,394168a (scripts as in runs/top_floorplan_redesign.rst),mda_top,global route,0.931,0.000,-0.199,1956,,411428,42.0,column kept with logic in widened channels; 1131 tracks in the south strip (runs/top_floorplan_redesign.rst)
top_fp_D,2026-12-21,394168a (scripts as in runs/top_floorplan_redesign.rst),mda_top,global route,0.879,0.000,-0.214,709,,404292,46.1,banks under the notch; gaps of 40 and 10 um; 363 tracks over the bank block (runs/top_floorplan_redesign.rst)
top_fp_D2,2026-12-21,394168a (scripts as in runs/top_floorplan_redesign.rst),mda_top,global route,0.708,0.000,-0.195,881,,412571,45.3,gaps of 40 and 30 um with mouths and pin channel adjustment; 460 in the bank gap (runs/top_floorplan_redesign.rst)
top_fp_D3,2026-12-21,4266a71,mda_top,routed and streamed,1.052,0.000,0.077,189,0,410853,42.4,adopted floorplan; gaps of 56 and 50 um; 189 tracks over adjusted capacity with free tracks (runs/top_floorplan_redesign.rst)
top_fp_D3_signoff,2026-12-21,b5b7315,mda_top,sign-off (no function checks),1.060,0.000,0.074,,0,410970,42.4,layout timing drc lvs levels pass after the reset removal step; goals fail on die area (pending); flat timing clean (runs/top_floorplan_redesign.rst)
top_fp_D4,2026-12-21,5a63d54 (macros.tcl as committed next),mda_top,routed and streamed,1.129,0.000,0.106,3,0,408461,42.1,west column mirrored; 46 um west feed channel and 10 um between the columns; 3 tracks over adjusted capacity (runs/top_floorplan_redesign.rst)
release_1_0_corr,2026-12-21,060545b,mda_corr,sign-off (whole),1.293,0.000,0.088,,0,252047,52.2,SIGNOFF PASS with 29 checks; --release PASS with 30 (runs/release_1_0.rst)
release_1_0_top,2026-12-21,060545b,mda_top,sign-off (whole),1.117,0.000,0.103,,0,407142,42.0,SIGNOFF OPEN with 29 checks passed and the die-area goal open (pending); floorplan check fails utilization against 52% (runs/release_1_0.rst)
release_1_0_flat,2026-12-21,060545b,mda_top + 4 x mda_corr,flat timing (routed),1.115,0.000,0.060,,,,,both modes at slow and fast pass (runs/release_1_0.rst)
release_1_0_corr_eco,2026-12-21,060545b,mda_corr_eco,sign-off (whole),1.293,0.000,0.088,,0,252062,52.2,SIGNOFF PASS with 30 checks; 3 cells added 1 removed 0 moved 11 nets rerouted (runs/release_1_0.rst)
release_1_0_top_eco,2026-12-21,060545b,mda_top_eco,sign-off (whole),1.117,0.000,0.103,,0,407142,42.0,SIGNOFF OPEN with 30 checks passed and the die-area goal open (pending) (runs/release_1_0.rst)
release_1_0_flat_eco,2026-12-21,060545b,mda_top + 4 x mda_corr_eco,flat timing (routed),1.115,0.000,0.060,,,,,both modes at slow and fast pass (runs/release_1_0.rst)
release_1_0_release_corr,2026-12-21,060545b,mda_corr,sign-off --release,1.293,0.000,0.088,,0,252047,52.2,SIGNOFF PASS with 30 checks on the release_1_0 build (runs/release_1_0.rst)
release_1_0_release_top,2026-12-21,060545b,mda_top,sign-off --release,1.117,0.000,0.103,,0,407142,42.0,SIGNOFF FAIL on the die-area goal alone with 30 checks passed; a pending row holds nothing open under --release (runs/release_1_0.rst)
release_1_0_release_corr_eco,2026-12-21,060545b,mda_corr_eco,sign-off --release,1.293,0.000,0.088,,0,252062,52.2,SIGNOFF PASS with 31 checks on the release_1_0 build (runs/release_1_0.rst)
release_1_0_release_top_eco,2026-12-21,060545b,mda_top_eco,sign-off --release,1.117,0.000,0.103,,0,407142,42.0,SIGNOFF FAIL on the die-area goal alone with 31 checks passed (runs/release_1_0.rst)
release_1_0_place_corr,2026-12-21,060545b,mda_corr,detailed placement,1.021,0.000,-0.192,,,,,"placed stage of the release build, ideal clocks (make timing-mda_corr)"
release_1_0_place_top,2026-12-21,060545b,mda_top,detailed placement,0.589,0.000,-0.254,,,,,"placed stage of the release build, ideal clocks (make timing-mda_top)"
corr_fp_E,2026-12-21,0860303,mda_corr,detailed placement,1.003,0.000,-0.200,,,244100,50.7,"candidate E: 1,105.92 x 540.54 um, 148 pins on the east edge; ideal clocks (runs/top_floorplan_E.rst)"
corr_E_routed,2026-12-21,0860303,mda_corr,sign-off,1.358,0.000,0.085,,0,251763,52.2,"candidate E routed and signed off; only the record check failed, on wire length 2.8% under release 1.0's (runs/top_floorplan_E.rst)"
top_fp_E,2026-12-21,0860303 (mouth adjustment not yet in),mda_top,global route,0.933,0.000,0.090,34,,404272,52.8,"candidate E on the partition's placed abstract; 31 of the 34 tracks at the north pin channel's mouth (runs/top_floorplan_E.rst)"
top_E_routed,2026-12-21,0860303,mda_top,sign-off,0.939,0.000,0.082,7,0,405206,52.9,"candidate E with Metal3 free at the channel mouths; die 6,268,886 um2; failed only levels, goals (a pending row left) and record (runs/top_floorplan_E.rst)"
release_1_1_corr,2026-12-21,3f9e488,mda_corr,sign-off (whole),1.358,0.000,0.085,0,0,251763,52.2,SIGNOFF PASS with 29 checks (runs/release_1_1.rst)
release_1_1_top,2026-12-21,3f9e488,mda_top,sign-off (whole),0.966,0.000,0.092,1,0,404588,52.8,"SIGNOFF PASS with 30 checks; die 6,268,886 um2; floorplan check 20 of 20 (runs/release_1_1.rst)"
release_1_1_flat,2026-12-21,3f9e488,mda_top + 4 x mda_corr,flat timing (routed),0.966,0.000,0.092,,,,,both modes at slow and fast pass (runs/release_1_1.rst)
release_1_1_corr_eco,2026-12-21,3f9e488,mda_corr_eco,sign-off (whole),1.358,0.000,0.085,,0,251777,52.2,SIGNOFF PASS with 30 checks; 3 cells added 1 removed 0 moved 11 nets rerouted (runs/release_1_1.rst)
release_1_1_top_eco,2026-12-21,3f9e488,mda_top_eco,sign-off (whole),0.966,0.000,0.092,,0,404588,52.8,SIGNOFF PASS with 31 checks (runs/release_1_1.rst)
release_1_1_flat_eco,2026-12-21,3f9e488,mda_top + 4 x mda_corr_eco,flat timing (routed),0.966,0.000,0.092,,,,,both modes at slow and fast pass (runs/release_1_1.rst)
release_1_1_place_corr,2026-12-21,3f9e488,mda_corr,detailed placement,1.003,0.000,-0.200,,,,,"placed stage of the release build, ideal clocks (make timing-mda_corr)"
release_1_1_place_top,2026-12-21,3f9e488,mda_top,detailed placement,0.815,0.000,-0.190,,,,,"placed stage of the release build, ideal clocks (make timing-mda_top)"
release_1_1_release_corr,2026-12-21,3f9e488,mda_corr,sign-off --release,1.358,0.000,0.085,,0,251763,52.2,SIGNOFF PASS with 30 checks on the release_1_1 build (runs/release_1_1.rst)
release_1_1_release_top,2026-12-21,3f9e488,mda_top,sign-off --release,0.966,0.000,0.092,,0,404588,52.8,SIGNOFF PASS with 31 checks on the release_1_1 build (runs/release_1_1.rst)
release_1_1_release_corr_eco,2026-12-21,3f9e488,mda_corr_eco,sign-off --release,1.358,0.000,0.085,,0,251777,52.2,SIGNOFF PASS with 31 checks on the release_1_1 build (runs/release_1_1.rst)
release_1_1_release_top_eco,2026-12-21,3f9e488,mda_top_eco,sign-off --release,0.966,0.000,0.092,,0,404588,52.8,SIGNOFF PASS with 32 checks on the release_1_1 build (runs/release_1_1.rst)
spare_trial_corr,2026-12-21,uncommitted,mda_corr,routed (flow report),1.249,0.000,0.092,0,0,256170,53.2,first spares: 16 then 17 clusters by k-center and set cover; placement to routing in under a minute (doc/spec.rst section Spare cells)
spare_trial_top_23,2026-12-21,uncommitted,mda_top,routed (flow report),,,,,0,412025,53.8,23 clusters at 2% of the function cells: farthest register 173.2 um; led to 32 and then 34 clusters (doc/design_review.rst S1)
clock_tap_trial,2026-12-21,uncommitted,mda_top,sign-off clocks and slack only,1.195,0.000,0.083,,,412025,53.8,bank clocks through their own buf_4 tap: port skew 0.227 ns against 0.463 in release 1.1 (doc/design_review.rst S11)
release_1_2_first,2026-12-21,9fbf80a,both levels and the ECO,make signoff (status 2),,,,,0,413905,54.1,"every step passed but check-final-mda_top: 54.1% with buf_2 tree leaves (doc/design_review.rst S2, runs/release_1_2.rst)"
tree_trials_top,2026-12-22,uncommitted,mda_top,routed (flow report),,,,,,,53.3 to 54.6,"tree and area trials on the first run's inputs: load ratio 0.8 54.6%, skew 0.22 54.1%, buf_4-only list 54.1%; balanced tree with buf_4 leaves 53.4% with +1.19 ns (runs/release_1_2.rst)"
release_1_2_corr,2026-12-22,e2d4573,mda_corr,sign-off (whole),1.361,0.000,0.072,0,0,254424,52.8,"SIGNOFF PASS with 29 checks; 17 spare clusters, 1.43%, farthest register 141.9 um (runs/release_1_2.rst)"
release_1_2_top,2026-12-22,e2d4573,mda_top,sign-off (whole),1.186,0.000,0.073,2,0,409017,53.4,"SIGNOFF PASS with 30 checks; port skew 0.267 ns; 34 spare clusters, 1.93%, farthest register 145.1 um (runs/release_1_2.rst)"
release_1_2_flat,2026-12-22,e2d4573,mda_top + 4 x mda_corr,flat timing (routed),1.185,0.000,0.074,,,,,both modes at slow and fast pass (runs/release_1_2.rst)
release_1_2_eco_corr,2026-12-22,e2d4573,mda_corr_eco,metal-only ECO and sign-off,1.361,0.000,0.072,,0,254424,52.8,"SIGNOFF PASS with 30 checks; 3 spares taken, 0 cells added, 12 nets rerouted on Metal2 to Metal4, held layers unchanged (runs/eco_layout.rst)"
release_1_2_eco_top,2026-12-22,e2d4573,mda_top_eco,sign-off (whole),1.186,0.000,0.073,,0,409017,53.4,SIGNOFF PASS with 31 checks; frozen 8 of 8 (runs/release_1_2.rst)
release_1_2_eco_flat,2026-12-22,e2d4573,mda_top + 4 x mda_corr_eco,flat timing (routed),1.185,0.000,0.074,,,,,both modes at slow and fast pass (runs/release_1_2.rst)
release_1_2_release_corr,2026-12-22,e2d4573,mda_corr,sign-off --release,1.361,0.000,0.072,,0,254424,52.8,SIGNOFF PASS with 30 checks on the release_1_2 build (runs/release_1_2.rst)
release_1_2_release_top,2026-12-22,e2d4573,mda_top,sign-off --release,1.186,0.000,0.073,,0,409017,53.4,SIGNOFF PASS with 31 checks on the release_1_2 build (runs/release_1_2.rst)
release_1_2_release_corr_eco,2026-12-22,e2d4573,mda_corr_eco,sign-off --release,1.361,0.000,0.072,,0,254424,52.8,SIGNOFF PASS with 31 checks on the release_1_2 build (runs/release_1_2.rst)
release_1_2_release_top_eco,2026-12-22,e2d4573,mda_top_eco,sign-off --release,1.186,0.000,0.073,,0,409017,53.4,SIGNOFF PASS with 32 checks on the release_1_2 build (runs/release_1_2.rst)
release_1_2_sram_hold,2026-12-22,e2d4573,mda_top,bank-input hold (routed),,,0.089,,,,,"worst on B_ADDR at the fast corner, every bank input positive (runs/release_1_2.rst)"
release_1_2_extra_rules,2026-12-22,b8694c0,mda_top,drc with the extra rules (--only drc),,,,,0,,,"release_1_2's top GDS, 1737 s on 4 threads, no marker (runs/release_1_3.rst)"
eco2_trial,2026-12-22,uncommitted,mda_top_eco2,metal-only ECO stage (scratch),,,,,,,,"first trials of the stage on release 1.2's top; a reset net with Metal5 wiring and a tie-high 687 um away led to the held-net and cluster-tie rules (doc/design_review.rst T4)"
eco2_dev,2026-12-22,3819658,mda_top_eco2,sign-off (whole),1.186,0.000,0.071,,0,409017,53.4,"development build: 31 passed, record failed as no --record run had written its row"
release_1_3_corr,2026-12-22,3819658,mda_corr,sign-off (whole),1.361,0.000,0.072,,0,254424,52.8,SIGNOFF PASS with 29 checks (runs/release_1_3.rst)
release_1_3_top,2026-12-22,3819658,mda_top,sign-off (whole),1.186,0.000,0.073,2,0,409017,53.4,"SIGNOFF PASS with 30 checks, extra DRC rules included (runs/release_1_3.rst)"
release_1_3_eco_corr,2026-12-22,3819658,mda_corr_eco,metal-only ECO and sign-off,1.361,0.000,0.072,,0,254424,52.8,SIGNOFF PASS with 30 checks (runs/release_1_3.rst)
release_1_3_eco_top,2026-12-22,3819658,mda_top_eco,sign-off (whole),1.186,0.000,0.073,,0,409017,53.4,"SIGNOFF PASS with 31 checks, extra DRC rules included (runs/release_1_3.rst)"
release_1_3_eco2_top,2026-12-22,3819658,mda_top_eco2,metal-only ECO and sign-off,1.186,0.000,0.071,,0,409017,53.4,"SIGNOFF PASS with 31 checks, extra DRC rules included; 7 spares taken, 0 cells added, 24 nets rerouted on Metal2 to Metal4, held layers unchanged (runs/eco_top_layout.rst)"
release_1_3_flat,2026-12-22,3819658,mda_top + 4 x mda_corr,flat timing (routed),1.185,0.000,0.074,,,,,both modes at slow and fast pass (runs/release_1_3.rst)
release_1_3_eco_flat,2026-12-22,3819658,mda_top + 4 x mda_corr_eco,flat timing (routed),1.185,0.000,0.074,,,,,both modes at slow and fast pass (runs/release_1_3.rst)
release_1_3_eco2_flat,2026-12-22,3819658,mda_top_eco2 + 4 x mda_corr_eco,flat timing (routed),1.162,0.000,0.054,,,,,both modes at slow and fast pass (runs/release_1_3.rst)
release_1_3_release_corr,2026-12-22,3819658,mda_corr,sign-off --release,1.361,0.000,0.072,,0,254424,52.8,SIGNOFF PASS with 30 checks on the release_1_3 build (runs/release_1_3.rst)
release_1_3_release_top,2026-12-22,3819658,mda_top,sign-off --release,1.186,0.000,0.073,,0,409017,53.4,SIGNOFF PASS with 31 checks on the release_1_3 build (runs/release_1_3.rst)
release_1_3_release_corr_eco,2026-12-22,3819658,mda_corr_eco,sign-off --release,1.361,0.000,0.072,,0,254424,52.8,SIGNOFF PASS with 31 checks on the release_1_3 build (runs/release_1_3.rst)
release_1_3_release_top_eco,2026-12-22,3819658,mda_top_eco,sign-off --release,1.186,0.000,0.073,,0,409017,53.4,SIGNOFF PASS with 32 checks on the release_1_3 build (runs/release_1_3.rst)
release_1_3_release_top_eco2,2026-12-22,3819658,mda_top_eco2,sign-off --release,1.186,0.000,0.071,,0,409017,53.4,SIGNOFF PASS with 32 checks on the release_1_3 build (runs/release_1_3.rst)
release_1_3_antenna_eco2,2026-12-22,3819658,mda_top_eco2,stricter antenna deck (by hand),,,,,0,,,"the top's GDS after the throttle flag, 815 s, 0 items in 31 categories (runs/release_1_3.rst)"
retime_1_3_at_7p5,2026-12-22,fe9c934,mda_corr+mda_top,re-timing of release 1.3 at 7.5 ns,0.189,,0.081,,,,,"flow extraction; only the bank reads under +0.3 ns (doc/spec.rst, The 133 MHz grade)"
grade_133_a_corr,2026-12-22,b51e3ca,mda_corr_133,sign-off,0.568,0.000,0.096,,0,254750,52.9,"all checks but record passed (runs/grade_133.rst)"
grade_133_a_top,2026-12-22,b51e3ca,mda_top_133,sign-off,0.390,0.000,0.088,,0,413193,54.0,"all checks but levels and record passed; utilization 53.96% (runs/grade_133.rst)"
grade_133_b_corr,2026-12-22,53ba28e,mda_corr_133,sign-off,0.290,0.000,0.098,,0,255099,52.9,"SIGNOFF PASS with revised budgets (runs/grade_133.rst)"
grade_133_b_top,2026-12-22,53ba28e,mda_top_133,sign-off,0.256,0.000,0.084,,0,409447,53.5,"SIGNOFF PASS; budget check failed at pt_done and rst_n (runs/grade_133.rst)"
grade_133_c_corr,2026-12-22,a8603d9,mda_corr_133,sign-off,0.511,0.000,0.064,,0,255509,53.0,"SIGNOFF PASS (runs/grade_133.rst)"
grade_133_c_top,2026-12-22,a8603d9,mda_top_133,sign-off,0.619,0.000,0.063,,0,410426,53.6,"SIGNOFF PASS; budget check failed at pk_data (runs/grade_133.rst)"
grade_133_d_corr,2026-12-22,04ed8d9,mda_corr_133,sign-off,0.306,0.000,0.093,,0,254943,52.9,"SIGNOFF PASS, recorded; budget check passes (runs/grade_133.rst)"
grade_133_d_top,2026-12-22,04ed8d9,mda_top_133,sign-off,0.446,0.000,0.039,,0,410557,53.6,"SIGNOFF PASS, recorded; flat timing clean, footprint check passes (runs/grade_133.rst)"
rel14_trial,2026-12-22,a8603d9,all,make signoff (stopped at the grade),,,,,0,,,"the five 117.6 MHz levels SIGNOFF PASS with release 1.3's figures and digests; stopped at the grade's sign-off (runs/grade_133.rst)"
grade_133_d_release_corr,2026-12-22,04ed8d9,mda_corr_133,sign-off --release,0.306,0.000,0.093,,0,254943,52.9,"SIGNOFF PASS with 30 checks on the grade_133_d build (runs/grade_133.rst)"
grade_133_d_release_top,2026-12-22,04ed8d9,mda_top_133,sign-off --release,0.446,0.000,0.039,,0,410557,53.6,"SIGNOFF PASS with 31 checks on the grade_133_d build (runs/grade_133.rst)"
rel14_trial_release_corr,2026-12-22,a8603d9,mda_corr,sign-off --release,,,,,0,,,"SIGNOFF PASS with 30 checks on the rel14_trial build (runs/grade_133.rst)"
rel14_trial_release_top,2026-12-22,a8603d9,mda_top,sign-off --release,,,,,0,,,"SIGNOFF PASS with 31 checks on the rel14_trial build (runs/grade_133.rst)"
rel14_trial_release_corr_eco,2026-12-22,a8603d9,mda_corr_eco,sign-off --release,,,,,0,,,"SIGNOFF PASS with 31 checks on the rel14_trial build (runs/grade_133.rst)"
rel14_trial_release_top_eco,2026-12-22,a8603d9,mda_top_eco,sign-off --release,,,,,0,,,"SIGNOFF PASS with 32 checks on the rel14_trial build (runs/grade_133.rst)"
rel14_trial_release_top_eco2,2026-12-22,a8603d9,mda_top_eco2,sign-off --release,,,,,0,,,"SIGNOFF PASS with 32 checks on the rel14_trial build (runs/grade_133.rst)"
release_1_4_corr,2026-12-22,d3606b4,mda_corr,sign-off,1.361,0.000,0.072,,0,254424,52.8,"SIGNOFF PASS, recorded, release 1.3's figures (runs/release_1_4.rst)"
release_1_4_top,2026-12-22,d3606b4,mda_top,sign-off,1.186,0.000,0.073,,0,409017,53.4,"SIGNOFF PASS, recorded, extra DRC rules, release 1.3's figures (runs/release_1_4.rst)"
release_1_4_corr_eco,2026-12-23,d3606b4,mda_corr_eco,sign-off,1.361,0.000,0.072,,0,254424,52.8,"SIGNOFF PASS, recorded (runs/release_1_4.rst)"
release_1_4_top_eco,2026-12-23,d3606b4,mda_top_eco,sign-off,1.186,0.000,0.073,,0,409017,53.4,"SIGNOFF PASS, recorded, extra DRC rules (runs/release_1_4.rst)"
release_1_4_top_eco2,2026-12-23,d3606b4,mda_top_eco2,sign-off,1.186,0.000,0.071,,0,409017,53.4,"SIGNOFF PASS, recorded, extra DRC rules; base check passes (runs/release_1_4.rst)"
release_1_4_corr_133,2026-12-23,d3606b4,mda_corr_133,sign-off,0.306,0.000,0.093,,0,254943,52.9,"SIGNOFF PASS, recorded; the grade_133_d partition byte for byte (runs/release_1_4.rst)"
release_1_4_top_133,2026-12-23,d3606b4,mda_top_133,sign-off,0.458,0.000,0.067,,0,409955,53.5,"SIGNOFF PASS, recorded, extra DRC rules; flat timing, budgets and footprint pass (runs/release_1_4.rst)"
release_1_4,2026-12-22,d3606b4,all,make signoff,,,,,0,,,"every step passed, 9182 s on 8 threads (runs/release_1_4.rst)"
release_1_4_release_corr,2026-12-22,d3606b4,mda_corr,sign-off --release,1.361,0.000,0.072,,0,254424,52.8,"SIGNOFF PASS with 30 checks on the release_1_4 build (runs/release_1_4.rst)"
release_1_4_release_top,2026-12-23,d3606b4,mda_top,sign-off --release,1.186,0.000,0.073,,0,409017,53.4,"SIGNOFF PASS with 31 checks on the release_1_4 build (runs/release_1_4.rst)"
release_1_4_release_corr_eco,2026-12-23,d3606b4,mda_corr_eco,sign-off --release,1.361,0.000,0.072,,0,254424,52.8,"SIGNOFF PASS with 31 checks on the release_1_4 build (runs/release_1_4.rst)"
release_1_4_release_top_eco,2026-12-23,d3606b4,mda_top_eco,sign-off --release,1.186,0.000,0.073,,0,409017,53.4,"SIGNOFF PASS with 32 checks on the release_1_4 build (runs/release_1_4.rst)"
release_1_4_release_top_eco2,2026-12-23,d3606b4,mda_top_eco2,sign-off --release,1.186,0.000,0.071,,0,409017,53.4,"SIGNOFF PASS with 32 checks on the release_1_4 build (runs/release_1_4.rst)"
release_1_4_release_corr_133,2026-12-23,d3606b4,mda_corr_133,sign-off --release,0.306,0.000,0.093,,0,254943,52.9,"SIGNOFF PASS with 30 checks on the release_1_4 build (runs/release_1_4.rst)"
release_1_4_release_top_133,2026-12-23,d3606b4,mda_top_133,sign-off --release,0.458,0.000,0.067,,0,409955,53.5,"SIGNOFF PASS with 31 checks on the release_1_4 build (runs/release_1_4.rst)"
synth_stamp_check,2026-12-23,40c1fce,mda_top_133,synthesis (fresh clone),,,,,,,,"netlist byte for byte release_1_4's; a changed partition view now re-runs synthesis (runs/release_1_4.rst)"
release_1_4_antenna_133,2026-12-23,d3606b4,mda_top_133,stricter antenna deck (by hand),,,,,0,,,"the grade's top GDS, 955 s, 0 items in 31 categories (runs/release_1_4.rst)"
grade_133_d_antenna,2026-12-22,04ed8d9,mda_top_133,stricter antenna deck (by hand),,,,,0,,,"grade_133_d's top GDS, 1119 s, 0 items in 31 categories (runs/release_1_4.rst)"
power15_corr,2026-12-23,a6a0692,mda_corr_133,sign-off (development build),0.577,0.000,0.070,,0,254989,52.9,"first build with the clock gates: 8.44 mW against 13.23 mW; every check passes but record, which the run did not write (runs/release_1_5.rst)"
power15_top_place_1,2026-12-23,a6a0692,mda_top_133,global placement (failed spare check),,,,,,,,"with the gates 34 spare sites leave a register 149.8 um away, over the flow's 147 um; a 35th cluster and site exchanges follow (runs/release_1_5.rst)"
power15_top,2026-12-23,981765a,mda_top_133,sign-off (development build),0.399,0.000,0.085,,0,412892,53.9,"54.02 mW, own share 20.26 mW; spare reach 149.9 um; every check passes but record and levels, which follow from the runs not recording (runs/release_1_5.rst)"
gate_mutants_15,2026-12-23,fc6f1c5,mda_top_133,gate enable mutants (by hand),,,,,,,,"11 gate sites held open and shut on the grade's tree: 22 of 22 caught, 561 s (runs/gate_mutants.rst)"
release_1_5,2026-12-23,83af523,all,make signoff (fresh clone),,,,,0,,,"every step passed, 11474 s; SIGNOFF PASS at all seven levels, the grade with its power goals: partition 8.44 mW, top 54.02 mW, top's own share 20.26 mW (runs/release_1_5.rst)"
release_1_5_corr_133,2026-12-23,83af523,mda_corr_133,sign-off,0.577,0.000,0.070,,0,254989,52.9,"SIGNOFF PASS with 29 checks, 8.44 mW; layout byte for byte power15_corr's (runs/release_1_5.rst)"
release_1_5_top_133,2026-12-23,83af523,mda_top_133,sign-off,0.399,0.000,0.085,,0,412892,53.9,"SIGNOFF PASS with 30 checks, extra DRC rules included, 54.02 mW; layout byte for byte power15_top's (runs/release_1_5.rst)"
release_1_5_release_corr_133,2026-12-23,83af523,mda_corr_133,sign-off --release,0.577,0.000,0.070,,0,254989,52.9,"SIGNOFF PASS with 30 checks on the release_1_5 build (runs/release_1_5.rst)"
release_1_5_release_top_133,2026-12-23,83af523,mda_top_133,sign-off --release,0.399,0.000,0.085,,0,412892,53.9,"SIGNOFF PASS with 31 checks on the release_1_5 build (runs/release_1_5.rst)"
release_1_5_antenna_133,2026-12-23,83af523,mda_top_133,stricter antenna deck (by hand),,,,,0,,,"the grade top GDS of release_1_5, 1066 s, 0 items in 31 categories (runs/release_1_5.rst)"
ci_early,2026-12-23,d841bc1,all seven,early sign-off (CI),,,,,,,,"SIGNOFF PARTIAL with 4 checks passed at every level, six on synthesized netlists; .ci/run passed in 1680 s; a line naming no port in the grade top's SDC failed it (runs/ci_early.rst)"
