name,figure,value
mda_corr,bench_patch_cycles,5121
mda_corr,cell_area_um2,254424
mda_corr,core_area_um2,570984
mda_corr,die_area_um2,597794
mda_corr,excepted_endpoints,0
mda_corr,exceptions,3
mda_corr,hold_slack_ns,0.071507
mda_corr,period_ns,8.503
mda_corr,power_mw,11.6052
mda_corr,setup_slack_ns,1.36058
mda_corr,synth_cells,13358
mda_corr,timed_endpoints,14209
mda_corr,wire_length_um,552799
mda_corr_133,bench_patch_cycles,5121
mda_corr_133,cell_area_um2,254989
mda_corr_133,core_area_um2,570984
mda_corr_133,die_area_um2,597794
mda_corr_133,excepted_endpoints,0
mda_corr_133,exceptions,3
mda_corr_133,hold_slack_ns,0.069893
mda_corr_133,period_ns,7.5
mda_corr_133,power_mw,8.43765
mda_corr_133,setup_slack_ns,0.576716
mda_corr_133,synth_cells,13450
mda_corr_133,timed_endpoints,14219
mda_corr_133,wire_length_um,563012
mda_corr_eco,bench_patch_cycles,5121
mda_corr_eco,cell_area_um2,254424
mda_corr_eco,core_area_um2,570984
mda_corr_eco,die_area_um2,597794
mda_corr_eco,excepted_endpoints,0
mda_corr_eco,exceptions,3
mda_corr_eco,hold_slack_ns,0.071506
mda_corr_eco,period_ns,8.503
mda_corr_eco,power_mw,11.6056
mda_corr_eco,setup_slack_ns,1.36058
mda_corr_eco,synth_cells,13385
mda_corr_eco,timed_endpoints,14209
mda_corr_eco,wire_length_um,553542
mda_top,bench_patch_cycles,5121
mda_top,cell_area_um2,409017
mda_top,core_area_um2,3.69488e+06
mda_top,die_area_um2,6.26889e+06
mda_top,excepted_endpoints,534
mda_top,exceptions,13
mda_top,hold_slack_ns,0.072693
mda_top,max_delays_ns,8.5
mda_top,period_ns,8.503
mda_top,power_mw,74.5174
mda_top,setup_slack_ns,1.1859
mda_top,synth_cells,16963
mda_top,timed_endpoints,24482
mda_top,wire_length_um,1.74896e+06
mda_top_133,bench_patch_cycles,5121
mda_top_133,cell_area_um2,412892
mda_top_133,core_area_um2,3.69488e+06
mda_top_133,die_area_um2,6.26889e+06
mda_top_133,excepted_endpoints,534
mda_top_133,exceptions,13
mda_top_133,hold_slack_ns,0.08488
mda_top_133,max_delays_ns,7.5
mda_top_133,patch_time_ns,38407.5
mda_top_133,period_ns,7.5
mda_top_133,power_mw,54.0151
mda_top_133,setup_slack_ns,0.399151
mda_top_133,synth_cells,16962
mda_top_133,timed_endpoints,24521
mda_top_133,wire_length_um,1.7814e+06
mda_top_eco,bench_patch_cycles,5121
mda_top_eco,cell_area_um2,409017
mda_top_eco,core_area_um2,3.69488e+06
mda_top_eco,die_area_um2,6.26889e+06
mda_top_eco,excepted_endpoints,534
mda_top_eco,exceptions,13
mda_top_eco,hold_slack_ns,0.072693
mda_top_eco,max_delays_ns,8.5
mda_top_eco,period_ns,8.503
mda_top_eco,power_mw,74.519
mda_top_eco,setup_slack_ns,1.1859
mda_top_eco,synth_cells,16963
mda_top_eco,timed_endpoints,24482
mda_top_eco,wire_length_um,1.74896e+06
mda_top_eco2,bench_patch_cycles,5121
mda_top_eco2,cell_area_um2,409017
mda_top_eco2,core_area_um2,3.69488e+06
mda_top_eco2,die_area_um2,6.26889e+06
mda_top_eco2,excepted_endpoints,534
mda_top_eco2,exceptions,13
mda_top_eco2,hold_slack_ns,0.071276
mda_top_eco2,max_delays_ns,8.5
mda_top_eco2,period_ns,8.503
mda_top_eco2,power_mw,74.5185
mda_top_eco2,setup_slack_ns,1.1859
mda_top_eco2,synth_cells,17394
mda_top_eco2,timed_endpoints,24489
mda_top_eco2,wire_length_um,1.75076e+06
