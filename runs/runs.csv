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
