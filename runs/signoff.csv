name,figure,value
rfe,bench_latency_cycles,18
rfe,bench_line_cycles,2400
rfe,bench_update_cycles,211
rfe,cell_area_um2,866372
rfe,core_area_um2,2.97373e+06
rfe,die_area_um2,3.12808e+06
rfe,excepted_endpoints,10
rfe,exceptions,5
rfe,hold_slack_ns,0.088314
rfe,max_delays_ns,5
rfe,period_ns,8.333
rfe,power_mw,50.1552
rfe,setup_slack_ns,1.05357
rfe,synth_cells,34081
rfe,timed_endpoints,47244
rfe,wire_length_um,2.29942e+06
