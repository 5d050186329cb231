name,figure,value
rfe,bench_latency_cycles,18
rfe,bench_line_cycles,2400
rfe,bench_update_cycles,211
rfe,cell_area_um2,921508
rfe,core_area_um2,2.97982e+06
rfe,die_area_um2,3.13437e+06
rfe,excepted_endpoints,10
rfe,exceptions,5
rfe,hold_slack_ns,0.082492
rfe,max_delays_ns,5
rfe,period_ns,6.944
rfe,power_mw,37.3254
rfe,setup_slack_ns,0.283677
rfe,synth_cells,34506
rfe,timed_endpoints,50466
rfe,wire_length_um,2.51753e+06
