name,figure,value
tde_glcm,bench_pair_cycles,3118
tde_glcm,cell_area_um2,324415
tde_glcm,core_area_um2,1.2481e+06
tde_glcm,die_area_um2,1.27505e+06
tde_glcm,excepted_endpoints,0
tde_glcm,exceptions,5
tde_glcm,hold_slack_ns,0.063285
tde_glcm,period_ns,8.333
tde_glcm,power_mw,12.0951
tde_glcm,setup_slack_ns,0.453634
tde_glcm,synth_cells,16262
tde_glcm,timed_endpoints,34047
tde_glcm,wire_length_um,1.07922e+06
tde_top,bench_pair_cycles,3118
tde_top,cell_area_um2,321619
tde_top,core_area_um2,1.59447e+06
tde_top,die_area_um2,7.23977e+06
tde_top,excepted_endpoints,13120
tde_top,exceptions,35
tde_top,hold_slack_ns,0.05243
tde_top,max_delays_ns,8.333
tde_top,multicycles,11
tde_top,period_ns,8.333
tde_top,power_mw,76.3582
tde_top,setup_slack_ns,0.58995
tde_top,synth_cells,14169
tde_top,timed_endpoints,37453
tde_top,wire_length_um,2.22122e+06
tde_top_eco,bench_pair_cycles,3118
tde_top_eco,cell_area_um2,321651
tde_top_eco,core_area_um2,1.59447e+06
tde_top_eco,die_area_um2,7.23977e+06
tde_top_eco,excepted_endpoints,13120
tde_top_eco,exceptions,35
tde_top_eco,hold_slack_ns,0.052494
tde_top_eco,max_delays_ns,8.333
tde_top_eco,multicycles,11
tde_top_eco,period_ns,8.333
tde_top_eco,power_mw,76.3576
tde_top_eco,setup_slack_ns,0.414248
tde_top_eco,synth_cells,14232
tde_top_eco,timed_endpoints,37477
tde_top_eco,wire_length_um,2.23193e+06
