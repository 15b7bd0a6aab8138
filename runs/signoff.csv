name,figure,value
l1d_part,bench_cycles,3000
l1d_part,bench_fence_loads_per_kcycle,2000
l1d_part,bench_fence_stores_per_kcycle,1000
l1d_part,bench_fence_workload_loads_per_kcycle,1842
l1d_part,bench_fence_workload_stores_per_kcycle,947
l1d_part,bench_full_load_end_ns,3998.93
l1d_part,bench_full_load_start_ns,1298.92
l1d_part,bench_loads_per_kcycle,2000
l1d_part,bench_stores_per_kcycle,1000
l1d_part,bench_workload_fills_per_kcycle,62
l1d_part,bench_workload_hit_percent,93
l1d_part,bench_workload_loads_per_kcycle,1840
l1d_part,bench_workload_stores_per_kcycle,940
l1d_part,cell_area_um2,6284.42
l1d_part,core_area_um2,28426.1
l1d_part,die_area_um2,29203
l1d_part,excepted_endpoints,180
l1d_part,exceptions,7
l1d_part,hold_slack_ns,0.006302
l1d_part,multicycles,3
l1d_part,period_ns,0.9
l1d_part,power_mw,78.0218
l1d_part,setup_slack_ns,0
l1d_part,synth_cells,32232
l1d_part,timed_endpoints,40006
l1d_part,wire_length_um,720579
l1d_top,bench_cycles,3000
l1d_top,bench_fence_loads_per_kcycle,2000
l1d_top,bench_fence_stores_per_kcycle,1000
l1d_top,bench_fence_workload_loads_per_kcycle,1842
l1d_top,bench_fence_workload_stores_per_kcycle,947
l1d_top,bench_full_load_end_ns,3998.93
l1d_top,bench_full_load_start_ns,1298.92
l1d_top,bench_loads_per_kcycle,2000
l1d_top,bench_stores_per_kcycle,1000
l1d_top,bench_workload_fills_per_kcycle,62
l1d_top,bench_workload_hit_percent,93
l1d_top,bench_workload_loads_per_kcycle,1840
l1d_top,bench_workload_stores_per_kcycle,940
l1d_top,cell_area_um2,10435.6
l1d_top,core_area_um2,192357
l1d_top,die_area_um2,260823
l1d_top,excepted_endpoints,18678
l1d_top,exceptions,25
l1d_top,hold_slack_ns,0.010172
l1d_top,max_delays_ns,13.4
l1d_top,period_ns,0.9
l1d_top,power_mw,385.436
l1d_top,setup_slack_ns,0.016409
l1d_top,synth_cells,44450
l1d_top,timed_endpoints,56414
l1d_top,wire_length_um,1.19787e+06
l1d_top-eco,bench_cycles,3000
l1d_top-eco,bench_fence_loads_per_kcycle,2000
l1d_top-eco,bench_fence_stores_per_kcycle,1000
l1d_top-eco,bench_fence_workload_loads_per_kcycle,1842
l1d_top-eco,bench_fence_workload_stores_per_kcycle,947
l1d_top-eco,bench_full_load_end_ns,3998.93
l1d_top-eco,bench_full_load_start_ns,1298.92
l1d_top-eco,bench_loads_per_kcycle,2000
l1d_top-eco,bench_stores_per_kcycle,1000
l1d_top-eco,bench_workload_fills_per_kcycle,62
l1d_top-eco,bench_workload_hit_percent,93
l1d_top-eco,bench_workload_loads_per_kcycle,1840
l1d_top-eco,bench_workload_stores_per_kcycle,940
l1d_top-eco,cell_area_um2,10355.7
l1d_top-eco,core_area_um2,192357
l1d_top-eco,die_area_um2,260823
l1d_top-eco,excepted_endpoints,18625
l1d_top-eco,exceptions,24
l1d_top-eco,hold_slack_ns,0.009204
l1d_top-eco,max_delays_ns,13.4
l1d_top-eco,period_ns,0.9
l1d_top-eco,power_mw,384.81
l1d_top-eco,setup_slack_ns,0.008584
l1d_top-eco,synth_cells,43722
l1d_top-eco,timed_endpoints,56352
l1d_top-eco,wire_length_um,1.13964e+06
