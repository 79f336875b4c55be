name,figure,value
venc,bench_mb_cycles,263
venc,cell_area_um2,1.11738e+06
venc,core_area_um2,2.80853e+06
venc,die_area_um2,2.87144e+06
venc,die_aspect,1.50022
venc,excepted_endpoints,110
venc,exceptions,19
venc,hold_slack_ns,0.083172
venc,max_delays_ns,7.5
venc,period_ns,8.417
venc,power_mw,50.1468
venc,setup_slack_ns,0.39876
venc,synth_cells,42876
venc,timed_endpoints,66998
venc,wire_length_um,2.65352e+06
