name,figure,value
rfe,bench_latency_cycles,18
rfe,bench_line_cycles,2400
rfe,bench_update_cycles,211
rfe,cell_area_um2,880666
rfe,core_area_um2,2.97982e+06
rfe,die_area_um2,3.13437e+06
rfe,excepted_endpoints,10
rfe,exceptions,5
rfe,hold_slack_ns,0.078032
rfe,max_delays_ns,5
rfe,period_ns,8.333
rfe,power_mw,48.6322
rfe,setup_slack_ns,1.09026
rfe,synth_cells,34002
rfe,timed_endpoints,48364
rfe,wire_length_um,2.35655e+06
