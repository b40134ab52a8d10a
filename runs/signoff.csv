name,figure,value
sw_cluster,bench_egress_gbps,64
sw_cluster,bench_ingress_gbps,64
sw_cluster,bench_slowest_output_vectors_per_cycle,1
sw_cluster,bench_workload_window_end_ns,3358
sw_cluster,bench_workload_window_start_ns,2334
sw_cluster,cell_area_um2,4672.67
sw_cluster,core_area_um2,256267
sw_cluster,die_area_um2,257954
sw_cluster,excepted_endpoints,156
sw_cluster,exceptions,5
sw_cluster,hold_slack_ns,0.004578
sw_cluster,max_delays_ns,1
sw_cluster,period_ns,1
sw_cluster,power_mw,190.718
sw_cluster,setup_slack_ns,0.062207
sw_cluster,synth_cells,21016
sw_cluster,timed_endpoints,43363
sw_cluster,wire_length_um,423431
sw_cluster_eco,bench_egress_gbps,64
sw_cluster_eco,bench_ingress_gbps,64
sw_cluster_eco,bench_slowest_output_vectors_per_cycle,1
sw_cluster_eco,bench_workload_window_end_ns,3358
sw_cluster_eco,bench_workload_window_start_ns,2334
sw_cluster_eco,cell_area_um2,4672.67
sw_cluster_eco,core_area_um2,256267
sw_cluster_eco,die_area_um2,257954
sw_cluster_eco,excepted_endpoints,156
sw_cluster_eco,exceptions,5
sw_cluster_eco,hold_slack_ns,0.005524
sw_cluster_eco,max_delays_ns,1
sw_cluster_eco,period_ns,1
sw_cluster_eco,power_mw,190.72
sw_cluster_eco,setup_slack_ns,0.018628
sw_cluster_eco,synth_cells,21045
sw_cluster_eco,timed_endpoints,43368
sw_cluster_eco,wire_length_um,423830
sw_tile,bench_egress_gbps,64
sw_tile,bench_ingress_gbps,64
sw_tile,bench_slowest_output_vectors_per_cycle,1
sw_tile,bench_workload_window_end_ns,3358
sw_tile,bench_workload_window_start_ns,2334
sw_tile,cell_area_um2,4915.24
sw_tile,core_area_um2,22103.7
sw_tile,die_area_um2,23412
sw_tile,excepted_endpoints,32
sw_tile,exceptions,3
sw_tile,hold_slack_ns,0.008231
sw_tile,period_ns,1
sw_tile,power_mw,21.9361
sw_tile,setup_slack_ns,0.010284
sw_tile,synth_cells,24144
sw_tile,timed_endpoints,39295
sw_tile,wire_length_um,317965
