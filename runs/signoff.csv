name,figure,value
sf_slice,bench_evict_bound_requests_per_kcycle,538
sf_slice,bench_evict_bound_requests_per_kcycle_evict_permille,393
sf_slice,bench_requests_per_kcycle,917
sf_slice,bench_requests_per_kcycle_evict_permille,163
sf_slice,bench_slow_home_evict_wait_cycles,290
sf_slice,bench_slow_home_queue_wait_cycles,32
sf_slice,bench_slow_home_read_wait_cycles,335
sf_slice,bench_slow_home_tracker_wait_cycles,299
sf_slice,bench_snoop_latency_cycles,7
sf_slice,bench_workload_end_ns,30399
sf_slice,bench_workload_start_ns,17899
sf_slice,cell_area_um2,5605.34
sf_slice,core_area_um2,28919.5
sf_slice,die_area_um2,30323.1
sf_slice,excepted_endpoints,0
sf_slice,exceptions,5
sf_slice,hold_slack_ns,0.003816
sf_slice,period_ns,1.25
sf_slice,power_mw,46.0966
sf_slice,setup_slack_ns,0.091291
sf_slice,synth_cells,27242
sf_slice,timed_endpoints,34472
sf_slice,wire_length_um,465062
sf_slice_1ghz,bench_evict_bound_requests_per_kcycle,538
sf_slice_1ghz,bench_evict_bound_requests_per_kcycle_evict_permille,393
sf_slice_1ghz,bench_requests_per_kcycle,917
sf_slice_1ghz,bench_requests_per_kcycle_evict_permille,163
sf_slice_1ghz,bench_slow_home_evict_wait_cycles,290
sf_slice_1ghz,bench_slow_home_queue_wait_cycles,32
sf_slice_1ghz,bench_slow_home_read_wait_cycles,335
sf_slice_1ghz,bench_slow_home_tracker_wait_cycles,299
sf_slice_1ghz,bench_snoop_latency_cycles,7
sf_slice_1ghz,bench_workload_end_ns,24320
sf_slice_1ghz,bench_workload_start_ns,14320
sf_slice_1ghz,cell_area_um2,5605.34
sf_slice_1ghz,core_area_um2,28919.5
sf_slice_1ghz,die_area_um2,30323.1
sf_slice_1ghz,excepted_endpoints,0
sf_slice_1ghz,exceptions,5
sf_slice_1ghz,hold_slack_ns,0.003816
sf_slice_1ghz,period_ns,1
sf_slice_1ghz,power_mw,57.3299
sf_slice_1ghz,setup_slack_ns,0.004291
sf_slice_1ghz,synth_cells,27242
sf_slice_1ghz,timed_endpoints,34472
sf_slice_1ghz,wire_length_um,465062
sf_slice_compact,bench_evict_bound_requests_per_kcycle,538
sf_slice_compact,bench_evict_bound_requests_per_kcycle_evict_permille,393
sf_slice_compact,bench_requests_per_kcycle,917
sf_slice_compact,bench_requests_per_kcycle_evict_permille,163
sf_slice_compact,bench_slow_home_evict_wait_cycles,290
sf_slice_compact,bench_slow_home_queue_wait_cycles,32
sf_slice_compact,bench_slow_home_read_wait_cycles,335
sf_slice_compact,bench_slow_home_tracker_wait_cycles,299
sf_slice_compact,bench_snoop_latency_cycles,7
sf_slice_compact,bench_workload_end_ns,30399
sf_slice_compact,bench_workload_start_ns,17899
sf_slice_compact,cell_area_um2,5570.55
sf_slice_compact,core_area_um2,25355
sf_slice_compact,die_area_um2,26817.9
sf_slice_compact,die_aspect,1.6
sf_slice_compact,excepted_endpoints,0
sf_slice_compact,exceptions,5
sf_slice_compact,hold_slack_ns,0.003287
sf_slice_compact,period_ns,1.25
sf_slice_compact,power_mw,45.763
sf_slice_compact,setup_slack_ns,0.128095
sf_slice_compact,synth_cells,27242
sf_slice_compact,timed_endpoints,34464
sf_slice_compact,wire_length_um,421849
sf_slice_compact_1ghz,bench_evict_bound_requests_per_kcycle,538
sf_slice_compact_1ghz,bench_evict_bound_requests_per_kcycle_evict_permille,393
sf_slice_compact_1ghz,bench_requests_per_kcycle,917
sf_slice_compact_1ghz,bench_requests_per_kcycle_evict_permille,163
sf_slice_compact_1ghz,bench_slow_home_evict_wait_cycles,290
sf_slice_compact_1ghz,bench_slow_home_queue_wait_cycles,32
sf_slice_compact_1ghz,bench_slow_home_read_wait_cycles,335
sf_slice_compact_1ghz,bench_slow_home_tracker_wait_cycles,299
sf_slice_compact_1ghz,bench_snoop_latency_cycles,7
sf_slice_compact_1ghz,bench_workload_end_ns,24320
sf_slice_compact_1ghz,bench_workload_start_ns,14320
sf_slice_compact_1ghz,cell_area_um2,5570.55
sf_slice_compact_1ghz,core_area_um2,25355
sf_slice_compact_1ghz,die_area_um2,26817.9
sf_slice_compact_1ghz,die_aspect,1.6
sf_slice_compact_1ghz,excepted_endpoints,0
sf_slice_compact_1ghz,exceptions,5
sf_slice_compact_1ghz,hold_slack_ns,0.003287
sf_slice_compact_1ghz,period_ns,1
sf_slice_compact_1ghz,power_mw,56.918
sf_slice_compact_1ghz,setup_slack_ns,0.041095
sf_slice_compact_1ghz,synth_cells,27242
sf_slice_compact_1ghz,timed_endpoints,34464
sf_slice_compact_1ghz,wire_length_um,421849
