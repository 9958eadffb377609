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
sf_slice,cell_area_um2,5609.63
sf_slice,core_area_um2,28919.5
sf_slice,die_area_um2,30323.1
sf_slice,excepted_endpoints,0
sf_slice,exceptions,5
sf_slice,hold_slack_ns,0.002224
sf_slice,period_ns,1.25
sf_slice,power_mw,46.1555
sf_slice,setup_slack_ns,0.109437
sf_slice,synth_cells,27699
sf_slice,timed_endpoints,34476
sf_slice,wire_length_um,460765
sf_slice_1ghz,bench_evict_bound_requests_per_kcycle,533
sf_slice_1ghz,bench_evict_bound_requests_per_kcycle_evict_permille,395
sf_slice_1ghz,bench_requests_per_kcycle,913
sf_slice_1ghz,bench_requests_per_kcycle_evict_permille,166
sf_slice_1ghz,bench_slow_home_evict_wait_cycles,266
sf_slice_1ghz,bench_slow_home_queue_wait_cycles,32
sf_slice_1ghz,bench_slow_home_read_wait_cycles,451
sf_slice_1ghz,bench_slow_home_tracker_wait_cycles,271
sf_slice_1ghz,bench_snoop_latency_cycles,7
sf_slice_1ghz,bench_workload_end_ns,24320
sf_slice_1ghz,bench_workload_start_ns,14320
sf_slice_1ghz,cell_area_um2,5609.63
sf_slice_1ghz,core_area_um2,28919.5
sf_slice_1ghz,die_area_um2,30323.1
sf_slice_1ghz,excepted_endpoints,0
sf_slice_1ghz,exceptions,5
sf_slice_1ghz,hold_slack_ns,0.002224
sf_slice_1ghz,period_ns,1
sf_slice_1ghz,power_mw,57.4048
sf_slice_1ghz,setup_slack_ns,0.022436
sf_slice_1ghz,synth_cells,27699
sf_slice_1ghz,timed_endpoints,34476
sf_slice_1ghz,wire_length_um,460765
sf_slice_compact,bench_evict_bound_requests_per_kcycle,533
sf_slice_compact,bench_evict_bound_requests_per_kcycle_evict_permille,395
sf_slice_compact,bench_requests_per_kcycle,913
sf_slice_compact,bench_requests_per_kcycle_evict_permille,166
sf_slice_compact,bench_slow_home_evict_wait_cycles,266
sf_slice_compact,bench_slow_home_queue_wait_cycles,32
sf_slice_compact,bench_slow_home_read_wait_cycles,451
sf_slice_compact,bench_slow_home_tracker_wait_cycles,271
sf_slice_compact,bench_snoop_latency_cycles,7
sf_slice_compact,bench_workload_end_ns,30399
sf_slice_compact,bench_workload_start_ns,17899
sf_slice_compact,cell_area_um2,5602.74
sf_slice_compact,core_area_um2,25355
sf_slice_compact,die_area_um2,26817.9
sf_slice_compact,die_aspect,1.6
sf_slice_compact,excepted_endpoints,0
sf_slice_compact,exceptions,5
sf_slice_compact,hold_slack_ns,0.003404
sf_slice_compact,period_ns,1.25
sf_slice_compact,power_mw,45.9649
sf_slice_compact,setup_slack_ns,0.132981
sf_slice_compact,synth_cells,27699
sf_slice_compact,timed_endpoints,34460
sf_slice_compact,wire_length_um,433936
sf_slice_compact_1ghz,bench_evict_bound_requests_per_kcycle,533
sf_slice_compact_1ghz,bench_evict_bound_requests_per_kcycle_evict_permille,395
sf_slice_compact_1ghz,bench_requests_per_kcycle,913
sf_slice_compact_1ghz,bench_requests_per_kcycle_evict_permille,166
sf_slice_compact_1ghz,bench_slow_home_evict_wait_cycles,266
sf_slice_compact_1ghz,bench_slow_home_queue_wait_cycles,32
sf_slice_compact_1ghz,bench_slow_home_read_wait_cycles,451
sf_slice_compact_1ghz,bench_slow_home_tracker_wait_cycles,271
sf_slice_compact_1ghz,bench_snoop_latency_cycles,7
sf_slice_compact_1ghz,bench_workload_end_ns,24320
sf_slice_compact_1ghz,bench_workload_start_ns,14320
sf_slice_compact_1ghz,cell_area_um2,5602.74
sf_slice_compact_1ghz,core_area_um2,25355
sf_slice_compact_1ghz,die_area_um2,26817.9
sf_slice_compact_1ghz,die_aspect,1.6
sf_slice_compact_1ghz,excepted_endpoints,0
sf_slice_compact_1ghz,exceptions,5
sf_slice_compact_1ghz,hold_slack_ns,0.003404
sf_slice_compact_1ghz,period_ns,1
sf_slice_compact_1ghz,power_mw,57.1708
sf_slice_compact_1ghz,setup_slack_ns,0.042921
sf_slice_compact_1ghz,synth_cells,27699
sf_slice_compact_1ghz,timed_endpoints,34460
sf_slice_compact_1ghz,wire_length_um,433936
