name,figure,value
sf_slice,bench_evict_bound_requests_per_kcycle,519
sf_slice,bench_evict_bound_requests_per_kcycle_evict_permille,407
sf_slice,bench_requests_per_kcycle,924
sf_slice,bench_requests_per_kcycle_evict_permille,156
sf_slice,bench_snoop_latency_cycles,7
sf_slice,bench_workload_end_ns,30397
sf_slice,bench_workload_start_ns,17897
sf_slice,cell_area_um2,5659.43
sf_slice,core_area_um2,28919.5
sf_slice,die_area_um2,30323.1
sf_slice,excepted_endpoints,0
sf_slice,exceptions,5
sf_slice,hold_slack_ns,0.004029
sf_slice,period_ns,1.25
sf_slice,power_mw,56.2961
sf_slice,setup_slack_ns,0.069311
sf_slice,synth_cells,26572
sf_slice,timed_endpoints,34177
sf_slice,wire_length_um,407313
