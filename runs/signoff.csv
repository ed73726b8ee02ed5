name,figure,value
ffe_tile,bench_cycles,3078
ffe_tile,cell_area_um2,2722.73
ffe_tile,core_area_um2,4447.56
ffe_tile,die_area_um2,4740.32
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,2
ffe_tile,hold_slack_ns,0.009839
ffe_tile,period_ns,1
ffe_tile,power_mw,10.3432
ffe_tile,setup_slack_ns,0.049287
ffe_tile,synth_cells,22767
ffe_tile,timed_endpoints,3848
ffe_tile,wire_length_um,116687
moldavite_ffe,bench_cycles,3402
moldavite_ffe,bench_latency_cycles,6
moldavite_ffe,bench_pattern_symbols_per_cycle,53.125
moldavite_ffe,bench_symbols_per_cycle,64
moldavite_ffe,bench_workload_end_ns,3402
moldavite_ffe,bench_workload_start_ns,316
moldavite_ffe,cell_area_um2,5042.71
moldavite_ffe,core_area_um2,80077.1
moldavite_ffe,die_area_um2,81401.3
moldavite_ffe,excepted_endpoints,4350
moldavite_ffe,exceptions,16
moldavite_ffe,hold_slack_ns,0.003966
moldavite_ffe,max_delays_ns,1
moldavite_ffe,own_cells_power_mw,17.2108
moldavite_ffe,period_ns,1
moldavite_ffe,power_mw,139.051
moldavite_ffe,setup_slack_ns,0.020666
moldavite_ffe,synth_cells,28245
moldavite_ffe,timed_endpoints,28499
moldavite_ffe,wire_length_um,537984
moldavite_ffe_capture_stride,bench_cycles,3402
moldavite_ffe_capture_stride,bench_latency_cycles,6
moldavite_ffe_capture_stride,bench_pattern_symbols_per_cycle,53.125
moldavite_ffe_capture_stride,bench_symbols_per_cycle,64
moldavite_ffe_capture_stride,bench_workload_end_ns,3402
moldavite_ffe_capture_stride,bench_workload_start_ns,316
moldavite_ffe_capture_stride,cell_area_um2,5070.12
moldavite_ffe_capture_stride,core_area_um2,80077.1
moldavite_ffe_capture_stride,die_area_um2,81401.3
moldavite_ffe_capture_stride,excepted_endpoints,4382
moldavite_ffe_capture_stride,exceptions,16
moldavite_ffe_capture_stride,hold_slack_ns,0.005206
moldavite_ffe_capture_stride,max_delays_ns,1
moldavite_ffe_capture_stride,own_cells_power_mw,17.2524
moldavite_ffe_capture_stride,period_ns,1
moldavite_ffe_capture_stride,power_mw,139.092
moldavite_ffe_capture_stride,setup_slack_ns,0.029152
moldavite_ffe_capture_stride,synth_cells,28506
moldavite_ffe_capture_stride,timed_endpoints,28611
moldavite_ffe_capture_stride,wire_length_um,540856
moldavite_ffe_reset_flag,bench_cycles,3402
moldavite_ffe_reset_flag,bench_latency_cycles,6
moldavite_ffe_reset_flag,bench_pattern_symbols_per_cycle,53.125
moldavite_ffe_reset_flag,bench_symbols_per_cycle,64
moldavite_ffe_reset_flag,bench_workload_end_ns,3402
moldavite_ffe_reset_flag,bench_workload_start_ns,316
moldavite_ffe_reset_flag,cell_area_um2,5074.35
moldavite_ffe_reset_flag,core_area_um2,80077.1
moldavite_ffe_reset_flag,die_area_um2,81401.3
moldavite_ffe_reset_flag,excepted_endpoints,4382
moldavite_ffe_reset_flag,exceptions,16
moldavite_ffe_reset_flag,hold_slack_ns,0.004324
moldavite_ffe_reset_flag,max_delays_ns,1
moldavite_ffe_reset_flag,own_cells_power_mw,17.2607
moldavite_ffe_reset_flag,period_ns,1
moldavite_ffe_reset_flag,power_mw,139.101
moldavite_ffe_reset_flag,setup_slack_ns,0.024956
moldavite_ffe_reset_flag,synth_cells,28549
moldavite_ffe_reset_flag,timed_endpoints,28631
moldavite_ffe_reset_flag,wire_length_um,541316
