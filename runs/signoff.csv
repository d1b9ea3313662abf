name,figure,value
swp_group,bench_tx_frame_interval_cycles,89.6
swp_group,bench_workload_peak_end_ns,34267.5
swp_group,bench_workload_peak_start_ns,7545
swp_group,cell_area_um2,1.20234e+06
swp_group,core_area_um2,7.02494e+06
swp_group,die_area_um2,7.07098e+06
swp_group,excepted_endpoints,534
swp_group,exceptions,12
swp_group,hold_slack_ns,0.025626
swp_group,max_delays_ns,7.5
swp_group,period_ns,7.5
swp_group,power_mw,256.864
swp_group,setup_slack_ns,0.003489
swp_group,synth_cells,52174
swp_group,timed_endpoints,74323
swp_group,wire_length_um,6.42652e+06
swp_slice,bench_tx_frame_interval_cycles,89.6
swp_slice,bench_workload_peak_end_ns,34267.5
swp_slice,bench_workload_peak_start_ns,7545
swp_slice,cell_area_um2,378270
swp_slice,core_area_um2,860456
swp_slice,die_area_um2,876593
swp_slice,excepted_endpoints,0
swp_slice,exceptions,6
swp_slice,hold_slack_ns,0.04662
swp_slice,period_ns,7.5
swp_slice,power_mw,39.797
swp_slice,setup_slack_ns,0.313942
swp_slice,synth_cells,20238
swp_slice,timed_endpoints,23154
swp_slice,wire_length_um,1.0571e+06
