name,figure,value
fre,bench_job_end_ns,623879
fre,bench_job_start_ns,131554
fre,bench_region_cycles,17142
fre,cell_area_um2,1.06538e+06
fre,core_area_um2,3.41239e+06
fre,die_area_um2,3.49536e+06
fre,die_aspect,1.60013
fre,excepted_endpoints,19428
fre,exceptions,23
fre,hold_slack_ns,0.106859
fre,max_delays_ns,67.142
fre,period_ns,7.142
fre,power_mw,27.0743
fre,setup_slack_ns,0.257432
fre,synth_cells,56308
fre,timed_endpoints,41823
fre,wire_length_um,5.09876e+06
fre_eco1,bench_job_end_ns,705227
fre_eco1,bench_job_start_ns,130694
fre_eco1,bench_region_cycles,17142
fre_eco1,cell_area_um2,1.02214e+06
fre_eco1,core_area_um2,3.41239e+06
fre_eco1,die_area_um2,3.49536e+06
fre_eco1,die_aspect,1.60013
fre_eco1,excepted_endpoints,19524
fre_eco1,exceptions,23
fre_eco1,hold_slack_ns,0.109345
fre_eco1,max_delays_ns,68.333
fre_eco1,period_ns,8.333
fre_eco1,power_mw,38.9419
fre_eco1,setup_slack_ns,0.185175
fre_eco1,synth_cells,57235
fre_eco1,timed_endpoints,41825
fre_eco1,wire_length_um,4.8017e+06
fre_eco2,bench_job_end_ns,705227
fre_eco2,bench_job_start_ns,130694
fre_eco2,bench_region_cycles,17142
fre_eco2,cell_area_um2,1.03226e+06
fre_eco2,core_area_um2,3.41239e+06
fre_eco2,die_area_um2,3.49536e+06
fre_eco2,die_aspect,1.60013
fre_eco2,excepted_endpoints,19904
fre_eco2,exceptions,23
fre_eco2,hold_slack_ns,0.112724
fre_eco2,max_delays_ns,68.333
fre_eco2,period_ns,8.333
fre_eco2,power_mw,40.2582
fre_eco2,setup_slack_ns,0.362456
fre_eco2,synth_cells,57320
fre_eco2,timed_endpoints,42297
fre_eco2,wire_length_um,4.75223e+06
