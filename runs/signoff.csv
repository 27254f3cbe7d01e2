name,figure,value
mda_corr,bench_patch_cycles,5121
mda_corr,cell_area_um2,251175
mda_corr,core_area_um2,595566
mda_corr,die_area_um2,624117
mda_corr,excepted_endpoints,0
mda_corr,exceptions,3
mda_corr,hold_slack_ns,0.07032
mda_corr,period_ns,8.503
mda_corr,power_mw,11.8078
mda_corr,setup_slack_ns,1.40474
mda_corr,synth_cells,13317
mda_corr,timed_endpoints,14209
mda_corr,wire_length_um,569641
