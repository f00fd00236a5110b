name,figure,value
fre,bench_job_end_ns,703535
fre,bench_job_start_ns,130534
fre,bench_region_cycles,17093
fre,cell_area_um2,1.03934e+06
fre,core_area_um2,3.41239e+06
fre,die_area_um2,3.49536e+06
fre,die_aspect,1.60013
fre,excepted_endpoints,19414
fre,exceptions,23
fre,hold_slack_ns,0.117453
fre,max_delays_ns,68.333
fre,period_ns,8.333
fre,power_mw,40.738
fre,setup_slack_ns,0.525608
fre,synth_cells,58853
fre,timed_endpoints,41767
fre,wire_length_um,4.61711e+06
