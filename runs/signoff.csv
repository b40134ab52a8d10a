name,figure,value
sw_tile,bench_egress_gbps,64
sw_tile,bench_ingress_gbps,64
sw_tile,bench_slowest_output_vectors_per_cycle,1
sw_tile,bench_workload_window_end_ns,3358
sw_tile,bench_workload_window_start_ns,2334
sw_tile,cell_area_um2,4883.47
sw_tile,core_area_um2,22103.7
sw_tile,die_area_um2,23412
sw_tile,excepted_endpoints,32
sw_tile,exceptions,3
sw_tile,hold_slack_ns,0.007446
sw_tile,period_ns,1
sw_tile,power_mw,21.9323
sw_tile,setup_slack_ns,0.008774
sw_tile,synth_cells,24122
sw_tile,timed_endpoints,39205
sw_tile,wire_length_um,319409
