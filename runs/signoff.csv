name,figure,value
sre,bench_search_cycles,78276
sre,bench_search_passes,38
sre,cell_area_um2,8694.86
sre,core_area_um2,24033.1
sre,cycles_per_pass,2059.89
sre,die_area_um2,24748.1
sre,excepted_endpoints,1096
sre,exceptions,12
sre,hold_slack_ns,0.008649
sre,max_delays_ns,0.8888
sre,period_ns,0.8888
sre,power_mw,67.9555
sre,setup_slack_ns,0.045451
sre,synth_cells,65182
sre,timed_endpoints,27900
sre,wire_length_um,312390
