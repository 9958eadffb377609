name,figure,value
sf_slice,bench_evict_bound_requests_per_kcycle,533
sf_slice,bench_evict_bound_requests_per_kcycle_evict_permille,395
sf_slice,bench_requests_per_kcycle,913
sf_slice,bench_requests_per_kcycle_evict_permille,166
sf_slice,bench_slow_home_evict_wait_cycles,266
sf_slice,bench_slow_home_queue_wait_cycles,32
sf_slice,bench_slow_home_read_wait_cycles,451
sf_slice,bench_slow_home_tracker_wait_cycles,271
sf_slice,bench_snoop_latency_cycles,7
sf_slice,bench_workload_end_ns,30399
sf_slice,bench_workload_start_ns,17899
sf_slice,cell_area_um2,5511.52
sf_slice,core_area_um2,28919.5
sf_slice,die_area_um2,30323.1
sf_slice,excepted_endpoints,0
sf_slice,exceptions,5
sf_slice,hold_slack_ns,0.001578
sf_slice,period_ns,1.25
sf_slice,power_mw,45.7613
sf_slice,setup_slack_ns,0.071659
sf_slice,synth_cells,27011
sf_slice,timed_endpoints,34464
sf_slice,wire_length_um,457941
sf_slice_eco,bench_evict_bound_requests_per_kcycle,533
sf_slice_eco,bench_evict_bound_requests_per_kcycle_evict_permille,395
sf_slice_eco,bench_requests_per_kcycle,913
sf_slice_eco,bench_requests_per_kcycle_evict_permille,166
sf_slice_eco,bench_slow_home_evict_wait_cycles,266
sf_slice_eco,bench_slow_home_queue_wait_cycles,32
sf_slice_eco,bench_slow_home_read_wait_cycles,451
sf_slice_eco,bench_slow_home_tracker_wait_cycles,271
sf_slice_eco,bench_snoop_latency_cycles,7
sf_slice_eco,bench_workload_end_ns,30399
sf_slice_eco,bench_workload_start_ns,17899
sf_slice_eco,cell_area_um2,5511.52
sf_slice_eco,core_area_um2,28919.5
sf_slice_eco,die_area_um2,30323.1
sf_slice_eco,excepted_endpoints,0
sf_slice_eco,exceptions,5
sf_slice_eco,hold_slack_ns,0.002059
sf_slice_eco,period_ns,1.25
sf_slice_eco,power_mw,45.7797
sf_slice_eco,setup_slack_ns,0.071659
sf_slice_eco,synth_cells,27144
sf_slice_eco,timed_endpoints,34468
sf_slice_eco,wire_length_um,458747
