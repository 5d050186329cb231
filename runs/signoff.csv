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
rfe_start_early,bench_latency_cycles,18
rfe_start_early,bench_line_cycles,2400
rfe_start_early,bench_update_cycles,211
rfe_start_early,cell_area_um2,921508
rfe_start_early,core_area_um2,2.97982e+06
rfe_start_early,die_area_um2,3.13437e+06
rfe_start_early,excepted_endpoints,10
rfe_start_early,exceptions,5
rfe_start_early,hold_slack_ns,0.082488
rfe_start_early,max_delays_ns,5
rfe_start_early,period_ns,6.944
rfe_start_early,power_mw,37.3657
rfe_start_early,setup_slack_ns,0.283678
rfe_start_early,synth_cells,34780
rfe_start_early,timed_endpoints,50474
rfe_start_early,wire_length_um,2.51959e+06
