name,figure,value
mxu,bench_fault_latency_cycles,6
mxu,bench_layer_macs_per_cycle,250.77
mxu,bench_macs_per_cycle,256
mxu,bench_pixels,4
mxu,bench_workload_end_ns,8495.1
mxu,bench_workload_start_ns,1010
mxu,cell_area_um2,5152.56
mxu,core_area_um2,66599
mxu,die_area_um2,67739
mxu,excepted_endpoints,396
mxu,exceptions,8
mxu,hold_slack_ns,0.004418
mxu,max_delays_ns,0.88889
mxu,period_ns,0.88889
mxu,power_mw,134.687
mxu,setup_slack_ns,0.071602
mxu,synth_cells,18763
mxu,throughput_margin,0
mxu,timed_endpoints,31534
mxu,wire_length_um,444096
mxu_inject,bench_fault_latency_cycles,6
mxu_inject,bench_layer_macs_per_cycle,250.77
mxu_inject,bench_macs_per_cycle,256
mxu_inject,bench_pixels,4
mxu_inject,bench_workload_end_ns,8495.1
mxu_inject,bench_workload_start_ns,1010
mxu_inject,cell_area_um2,5189.3
mxu_inject,core_area_um2,66599
mxu_inject,die_area_um2,67739
mxu_inject,excepted_endpoints,424
mxu_inject,exceptions,8
mxu_inject,hold_slack_ns,0.003878
mxu_inject,max_delays_ns,0.88889
mxu_inject,period_ns,0.88889
mxu_inject,power_mw,134.715
mxu_inject,setup_slack_ns,0.031436
mxu_inject,synth_cells,18811
mxu_inject,throughput_margin,0
mxu_inject,timed_endpoints,31594
mxu_inject,wire_length_um,455740
mxu_tile,bench_fault_latency_cycles,6
mxu_tile,bench_layer_macs_per_cycle,250.77
mxu_tile,bench_macs_per_cycle,256
mxu_tile,bench_pixels,4
mxu_tile,bench_workload_end_ns,8495.1
mxu_tile,bench_workload_start_ns,1010
mxu_tile,cell_area_um2,2330.6
mxu_tile,core_area_um2,3816.93
mxu_tile,die_area_um2,4104.79
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.011179
mxu_tile,period_ns,0.88889
mxu_tile,power_mw,7.62148
mxu_tile,setup_slack_ns,0.038978
mxu_tile,synth_cells,12787
mxu_tile,timed_endpoints,11604
mxu_tile,wire_length_um,69756.9
