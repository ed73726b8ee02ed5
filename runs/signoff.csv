name,figure,value
ffe_tile,bench_cycles,3078
ffe_tile,cell_area_um2,2775.11
ffe_tile,core_area_um2,4447.56
ffe_tile,die_area_um2,4740.32
ffe_tile,excepted_endpoints,0
ffe_tile,exceptions,2
ffe_tile,hold_slack_ns,0.018005
ffe_tile,period_ns,1
ffe_tile,power_mw,10.9382
ffe_tile,setup_slack_ns,0.088253
ffe_tile,synth_cells,22767
ffe_tile,timed_endpoints,3848
ffe_tile,wire_length_um,116992
