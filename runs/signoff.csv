name,figure,value
fre,bench_job_end_ns,705044
fre,bench_job_start_ns,130534
fre,bench_region_cycles,17142
fre,cell_area_um2,1.01816e+06
fre,core_area_um2,3.41239e+06
fre,die_area_um2,3.49536e+06
fre,die_aspect,1.60013
fre,excepted_endpoints,19396
fre,exceptions,23
fre,hold_slack_ns,0.109555
fre,max_delays_ns,68.333
fre,period_ns,8.333
fre,power_mw,38.8075
fre,setup_slack_ns,0.452794
fre,synth_cells,57050
fre,timed_endpoints,41713
fre,wire_length_um,4.72349e+06
