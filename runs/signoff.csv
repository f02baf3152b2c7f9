name,figure,value
mxu_tile,bench_fault_latency_cycles,6
mxu_tile,bench_layer_macs_per_cycle,250.77
mxu_tile,bench_macs_per_cycle,256
mxu_tile,bench_pixels,4
mxu_tile,bench_workload_end_ns,8495.1
mxu_tile,bench_workload_start_ns,1010
mxu_tile,cell_area_um2,2361.68
mxu_tile,core_area_um2,3816.93
mxu_tile,die_area_um2,4104.79
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.008738
mxu_tile,period_ns,0.88889
mxu_tile,power_mw,7.65129
mxu_tile,setup_slack_ns,0.039125
mxu_tile,synth_cells,12787
mxu_tile,timed_endpoints,11604
mxu_tile,wire_length_um,67873.4
