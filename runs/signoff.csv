name,figure,value
squall_chn,bench_cycles_per_sample,8
squall_chn,cell_area_um2,1.32044e+06
squall_chn,core_area_um2,3.74985e+06
squall_chn,die_area_um2,3.83672e+06
squall_chn,die_aspect,1.58962
squall_chn,excepted_endpoints,10891
squall_chn,exceptions,34
squall_chn,hold_slack_ns,0.031799
squall_chn,max_delays_ns,8
squall_chn,period_ns,8.333
squall_chn,power_mw,79.3978
squall_chn,setup_slack_ns,0.060258
squall_chn,synth_cells,89376
squall_chn,timed_endpoints,94007
squall_chn,wire_length_um,5.02743e+06
