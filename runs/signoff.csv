name,figure,value
tde_glcm,bench_pair_cycles,3118
tde_glcm,cell_area_um2,321708
tde_glcm,core_area_um2,1.2756e+06
tde_glcm,die_area_um2,1.30287e+06
tde_glcm,excepted_endpoints,0
tde_glcm,exceptions,5
tde_glcm,hold_slack_ns,0.056042
tde_glcm,period_ns,8.333
tde_glcm,power_mw,12.9588
tde_glcm,setup_slack_ns,0.437328
tde_glcm,synth_cells,16262
tde_glcm,timed_endpoints,33975
tde_glcm,wire_length_um,1.02747e+06
