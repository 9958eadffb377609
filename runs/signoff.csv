name,figure,value
sf_slice,bench_evict_bound_requests_per_kcycle,624
sf_slice,bench_evict_bound_requests_per_kcycle_evict_permille,400
sf_slice,bench_requests_per_kcycle,965
sf_slice,bench_requests_per_kcycle_evict_permille,162
sf_slice,bench_snoop_latency_cycles,7
sf_slice,bench_workload_end_ns,30339
sf_slice,bench_workload_start_ns,17839
sf_slice,cell_area_um2,5100.45
sf_slice,core_area_um2,28054.6
sf_slice,die_area_um2,29496.2
sf_slice,excepted_endpoints,0
sf_slice,exceptions,5
sf_slice,hold_slack_ns,0.005695
sf_slice,period_ns,1.25
sf_slice,power_mw,55.4316
sf_slice,setup_slack_ns,0.078854
sf_slice,synth_cells,23198
sf_slice,timed_endpoints,32075
sf_slice,wire_length_um,383319
