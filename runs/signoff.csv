name,figure,value
venc,bench_mb_cycles,263
venc,cell_area_um2,1.14659e+06
venc,core_area_um2,2.80853e+06
venc,die_area_um2,2.87144e+06
venc,die_aspect,1.50022
venc,excepted_endpoints,108
venc,exceptions,19
venc,hold_slack_ns,0.075529
venc,max_delays_ns,7.5
venc,period_ns,8.417
venc,power_mw,51.4343
venc,setup_slack_ns,0.189387
venc,synth_cells,43029
venc,timed_endpoints,67297
venc,wire_length_um,2.75997e+06
venc_fill_word,bench_mb_cycles,263
venc_fill_word,cell_area_um2,1.13942e+06
venc_fill_word,core_area_um2,2.80853e+06
venc_fill_word,die_area_um2,2.87144e+06
venc_fill_word,die_aspect,1.50022
venc_fill_word,excepted_endpoints,110
venc_fill_word,exceptions,19
venc_fill_word,hold_slack_ns,0.079651
venc_fill_word,max_delays_ns,7.5
venc_fill_word,period_ns,8.417
venc_fill_word,power_mw,51.5746
venc_fill_word,setup_slack_ns,0.462697
venc_fill_word,synth_cells,42932
venc_fill_word,timed_endpoints,67271
venc_fill_word,wire_length_um,2.72905e+06
