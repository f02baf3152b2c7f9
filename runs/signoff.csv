name,figure,value
mxu,bench_fault_latency_cycles,6
mxu,bench_layer_macs_per_cycle,250.77
mxu,bench_macs_per_cycle,256
mxu,bench_pixels,4
mxu,bench_workload_end_ns,8495.1
mxu,bench_workload_start_ns,1010
mxu,cell_area_um2,4867.1
mxu,core_area_um2,66599
mxu,die_area_um2,67739
mxu,excepted_endpoints,424
mxu,exceptions,8
mxu,hold_slack_ns,0.009269
mxu,max_delays_ns,0.88889
mxu,period_ns,0.88889
mxu,power_mw,134.549
mxu,setup_slack_ns,0.102312
mxu,synth_cells,18811
mxu,throughput_margin,0
mxu,timed_endpoints,31674
mxu,wire_length_um,443073
mxu_1200,bench_fault_latency_cycles,6
mxu_1200,bench_layer_macs_per_cycle,250.77
mxu_1200,bench_macs_per_cycle,256
mxu_1200,bench_pixels,4
mxu_1200,bench_status_latency_busy_fab_cycles,11.8
mxu_1200,bench_status_latency_fault_count_fab_cycles,0
mxu_1200,bench_status_latency_fault_group_fab_cycles,0
mxu_1200,bench_status_latency_faulted_fab_cycles,0
mxu_1200,bench_status_latency_passes_fab_cycles,9.3
mxu_1200,bench_status_latency_pending_fab_cycles,12.3
mxu_1200,bench_workload_end_ns,7970.8
mxu_1200,bench_workload_start_ns,953.3
mxu_1200,cell_area_um2,4888.24
mxu_1200,core_area_um2,66599
mxu_1200,die_area_um2,67739
mxu_1200,excepted_endpoints,424
mxu_1200,exceptions,8
mxu_1200,hold_slack_ns,0.00419
mxu_1200,max_delays_ns,0.83333
mxu_1200,period_ns,0.83333
mxu_1200,power_mw,139.217
mxu_1200,setup_slack_ns,0.03252
mxu_1200,synth_cells,19093
mxu_1200,throughput_margin,0
mxu_1200,timed_endpoints,31674
mxu_1200,wire_length_um,444333
mxu_1200_pending,bench_fault_latency_cycles,6
mxu_1200_pending,bench_layer_macs_per_cycle,250.77
mxu_1200_pending,bench_macs_per_cycle,256
mxu_1200_pending,bench_pixels,4
mxu_1200_pending,bench_status_latency_busy_fab_cycles,10.3
mxu_1200_pending,bench_status_latency_fault_count_fab_cycles,0
mxu_1200_pending,bench_status_latency_fault_group_fab_cycles,0
mxu_1200_pending,bench_status_latency_faulted_fab_cycles,0
mxu_1200_pending,bench_status_latency_passes_fab_cycles,10.3
mxu_1200_pending,bench_status_latency_pending_fab_cycles,6.3
mxu_1200_pending,bench_workload_end_ns,7970.8
mxu_1200_pending,bench_workload_start_ns,953.3
mxu_1200_pending,cell_area_um2,4888.24
mxu_1200_pending,core_area_um2,66599
mxu_1200_pending,die_area_um2,67739
mxu_1200_pending,excepted_endpoints,428
mxu_1200_pending,exceptions,8
mxu_1200_pending,hold_slack_ns,0.00419
mxu_1200_pending,max_delays_ns,0.83333
mxu_1200_pending,period_ns,0.83333
mxu_1200_pending,power_mw,139.152
mxu_1200_pending,setup_slack_ns,0.03252
mxu_1200_pending,synth_cells,19040
mxu_1200_pending,throughput_margin,0
mxu_1200_pending,timed_endpoints,31678
mxu_1200_pending,wire_length_um,444457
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
mxu_tile_1200,bench_fault_latency_cycles,6
mxu_tile_1200,bench_layer_macs_per_cycle,250.77
mxu_tile_1200,bench_macs_per_cycle,256
mxu_tile_1200,bench_pixels,4
mxu_tile_1200,bench_status_latency_busy_fab_cycles,10.3
mxu_tile_1200,bench_status_latency_fault_count_fab_cycles,0
mxu_tile_1200,bench_status_latency_fault_group_fab_cycles,0
mxu_tile_1200,bench_status_latency_faulted_fab_cycles,0
mxu_tile_1200,bench_status_latency_passes_fab_cycles,10.3
mxu_tile_1200,bench_status_latency_pending_fab_cycles,6.3
mxu_tile_1200,bench_workload_end_ns,7970.8
mxu_tile_1200,bench_workload_start_ns,953.3
mxu_tile_1200,cell_area_um2,2337.32
mxu_tile_1200,core_area_um2,3816.93
mxu_tile_1200,die_area_um2,4104.79
mxu_tile_1200,excepted_endpoints,0
mxu_tile_1200,exceptions,2
mxu_tile_1200,hold_slack_ns,0.011238
mxu_tile_1200,period_ns,0.83333
mxu_tile_1200,power_mw,7.62199
mxu_tile_1200,setup_slack_ns,0.0216
mxu_tile_1200,synth_cells,13062
mxu_tile_1200,timed_endpoints,11604
mxu_tile_1200,wire_length_um,68613.7
mxu_version,bench_fault_latency_cycles,6
mxu_version,bench_layer_macs_per_cycle,250.77
mxu_version,bench_macs_per_cycle,256
mxu_version,bench_pixels,4
mxu_version,bench_workload_end_ns,8496.9
mxu_version,bench_workload_start_ns,1011.7
mxu_version,cell_area_um2,4867.1
mxu_version,core_area_um2,66599
mxu_version,die_area_um2,67739
mxu_version,excepted_endpoints,424
mxu_version,exceptions,8
mxu_version,hold_slack_ns,0.009269
mxu_version,max_delays_ns,0.88889
mxu_version,period_ns,0.88889
mxu_version,power_mw,134.551
mxu_version,setup_slack_ns,0.102312
mxu_version,synth_cells,18843
mxu_version,throughput_margin,0
mxu_version,timed_endpoints,31674
mxu_version,wire_length_um,443503
mxu_wide_1200,bench_fault_latency_cycles,6
mxu_wide_1200,bench_layer_macs_per_cycle,250.77
mxu_wide_1200,bench_macs_per_cycle,256
mxu_wide_1200,bench_pixels,4
mxu_wide_1200,bench_status_latency_busy_fab_cycles,10.3
mxu_wide_1200,bench_status_latency_fault_count_fab_cycles,0
mxu_wide_1200,bench_status_latency_fault_group_fab_cycles,0
mxu_wide_1200,bench_status_latency_faulted_fab_cycles,0
mxu_wide_1200,bench_status_latency_passes_fab_cycles,10.3
mxu_wide_1200,bench_status_latency_pending_fab_cycles,6.3
mxu_wide_1200,bench_workload_end_ns,7970.8
mxu_wide_1200,bench_workload_start_ns,953.3
mxu_wide_1200,cell_area_um2,4316.07
mxu_wide_1200,core_area_um2,66599
mxu_wide_1200,die_area_um2,67739
mxu_wide_1200,excepted_endpoints,428
mxu_wide_1200,exceptions,8
mxu_wide_1200,hold_slack_ns,0.005413
mxu_wide_1200,max_delays_ns,0.83333
mxu_wide_1200,period_ns,0.83333
mxu_wide_1200,power_mw,130.507
mxu_wide_1200,setup_slack_ns,0.049167
mxu_wide_1200,synth_cells,18973
mxu_wide_1200,throughput_margin,0
mxu_wide_1200,timed_endpoints,31570
mxu_wide_1200,wire_length_um,417504
