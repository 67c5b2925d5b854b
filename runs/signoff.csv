name,figure,value
sre,bench_search_cycles,78276
sre,bench_search_passes,38
sre,cell_area_um2,8656
sre,core_area_um2,25407.8
sre,cycles_per_pass,2059.89
sre,die_area_um2,26142.8
sre,excepted_endpoints,1096
sre,exceptions,12
sre,hold_slack_ns,-0.043905
sre,max_delays_ns,0.8888
sre,period_ns,0.8888
sre,power_mw,67.8762
sre,setup_slack_ns,0.019236
sre,synth_cells,65182
sre,timed_endpoints,27900
sre,wire_length_um,311316
