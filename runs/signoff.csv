name,figure,value
rfe,bench_latency_cycles,18
rfe,bench_line_cycles,2400
rfe,bench_update_cycles,211
rfe,cell_area_um2,941750
rfe,core_area_um2,2.97982e+06
rfe,die_area_um2,3.13437e+06
rfe,excepted_endpoints,12
rfe,exceptions,5
rfe,hold_slack_ns,0.072044
rfe,max_delays_ns,5
rfe,period_ns,6.944
rfe,power_mw,37.4675
rfe,setup_slack_ns,0.228344
rfe,synth_cells,34701
rfe,timed_endpoints,50521
rfe,wire_length_um,2.53105e+06
rfe_spare_trial,bench_latency_cycles,18
rfe_spare_trial,bench_line_cycles,2400
rfe_spare_trial,bench_update_cycles,211
rfe_spare_trial,cell_area_um2,941750
rfe_spare_trial,core_area_um2,2.97982e+06
rfe_spare_trial,die_area_um2,3.13437e+06
rfe_spare_trial,excepted_endpoints,12
rfe_spare_trial,exceptions,5
rfe_spare_trial,hold_slack_ns,0.072044
rfe_spare_trial,max_delays_ns,5
rfe_spare_trial,period_ns,6.944
rfe_spare_trial,power_mw,37.4677
rfe_spare_trial,setup_slack_ns,0.228344
rfe_spare_trial,synth_cells,34701
rfe_spare_trial,timed_endpoints,50525
rfe_spare_trial,wire_length_um,2.53152e+06
