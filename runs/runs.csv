run,date,commit,level,stage reached,WNS ns,TNS ns,worst hold ns,overflow,DRC count,cell area um2,utilization %,note
corr_synth_1,2026-12-21,uncommitted,mda_corr,synthesis,0.15,,,,,204990,,first count: 13175 cells (12577 without buffers); sets the outline (runs/corr_outline.rst)
corr_place_1,2026-12-21,uncommitted,mda_corr,detailed placement (failed check),,,,,,,,scan output buffers had no supply; stitch now runs global_connect (runs/corr_placed.rst)
corr_place_2,2026-12-21,uncommitted,mda_corr,detailed placement,1.018,0.000,-0.190,,,243235,48.0,ideal clocks; equivalence proved; early sign-off PARTIAL with 4 groups passed (runs/corr_placed.rst)
