name,figure,value
skc,bench_latency_cycles,18
skc,bench_row_cycles,512
skc,cell_area_um2,724129
skc,core_area_um2,2.43045e+06
skc,die_area_um2,2.57143e+06
skc,excepted_endpoints,1408
skc,exceptions,17
skc,hold_slack_ns,0.031266
skc,max_delays_ns,8.51
skc,period_ns,8.51
skc,power_mw,34.8661
skc,setup_slack_ns,0.227907
skc,synth_cells,42789
skc,timed_endpoints,20076
skc,wire_length_um,2.47198e+06
