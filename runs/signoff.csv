name,figure,value
sre,bench_search_cycles,78276
sre,bench_search_passes,38
sre,cell_area_um2,8694.56
sre,core_area_um2,24033.1
sre,cycles_per_pass,2059.89
sre,die_area_um2,24748.1
sre,excepted_endpoints,1096
sre,exceptions,12
sre,hold_slack_ns,0.011623
sre,max_delays_ns,0.8888
sre,period_ns,0.8888
sre,power_mw,67.9511
sre,setup_slack_ns,0.039605
sre,synth_cells,65182
sre,timed_endpoints,27900
sre,wire_length_um,312405
sre_1g25,bench_search_cycles,78278
sre_1g25,bench_search_passes,38
sre_1g25,cell_area_um2,8723.17
sre_1g25,core_area_um2,24033.1
sre_1g25,cycles_per_pass,2059.95
sre_1g25,die_area_um2,24748.1
sre_1g25,excepted_endpoints,1096
sre_1g25,exceptions,12
sre_1g25,hold_slack_ns,0.012356
sre_1g25,max_delays_ns,0.8
sre_1g25,period_ns,0.8
sre_1g25,power_mw,75.6353
sre_1g25,setup_slack_ns,0.019233
sre_1g25,synth_cells,65182
sre_1g25,timed_endpoints,27900
sre_1g25,wire_length_um,312091
sre_1g25_leak,bench_search_cycles,78278
sre_1g25_leak,bench_search_passes,38
sre_1g25_leak,cell_area_um2,8723.17
sre_1g25_leak,core_area_um2,24033.1
sre_1g25_leak,cycles_per_pass,2059.95
sre_1g25_leak,die_area_um2,24748.1
sre_1g25_leak,excepted_endpoints,1096
sre_1g25_leak,exceptions,12
sre_1g25_leak,hold_slack_ns,0.012356
sre_1g25_leak,max_delays_ns,0.8
sre_1g25_leak,period_ns,0.8
sre_1g25_leak,power_mw,74.6731
sre_1g25_leak,setup_slack_ns,0.01924
sre_1g25_leak,synth_cells,65182
sre_1g25_leak,timed_endpoints,27900
sre_1g25_leak,wire_length_um,312091
sre_leak,bench_search_cycles,78276
sre_leak,bench_search_passes,38
sre_leak,cell_area_um2,8694.56
sre_leak,core_area_um2,24033.1
sre_leak,cycles_per_pass,2059.89
sre_leak,die_area_um2,24748.1
sre_leak,excepted_endpoints,1096
sre_leak,exceptions,12
sre_leak,hold_slack_ns,0.011623
sre_leak,max_delays_ns,0.8888
sre_leak,period_ns,0.8888
sre_leak,power_mw,66.9482
sre_leak,setup_slack_ns,0.04069
sre_leak,synth_cells,65182
sre_leak,timed_endpoints,27900
sre_leak,wire_length_um,312405
