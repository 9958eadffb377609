include = "signoff/sf_slice.common.toml"
design = "build/eco/src/design.json"

# RELEASE 1.4: METAL-ONLY FIX ON RELEASE 1.3
[files]
synth = "build/eco/synth/sf_slice.v"
def = "build/eco/orfs/results/asap7/sf_slice/base/6_final.def"
gds = "build/eco/orfs/results/asap7/sf_slice/base/6_final.gds"

# FROZEN
# The start is release 1.3's routed DEF as make rebuilds it. The fix changes
# wires and vias on M2 to M7 and V1 to V6 only; the layers listed keep every
# shape. Nothing stands under except.
[frozen]
start = "build/flow/orfs/results/asap7/sf_slice/base/6_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

# ECO TARGETS
# Written before the first route, from the mapping table: 39 spares used and
# 82 nets whose pins change (45 of release 1.3 and 37 new). Up to four spare
# delay cells or buffers may still be taken for timing, each with its output
# net and one net that it cuts, so nets_rerouted may reach 82 + 2 x 4.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

# BLOCK TARGETS
# Release 1.3's power and area goals, and its bench figures exactly, since the
# workloads send no ACK_DIRTY without a cluster.

[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "cell_area_um2"
max = 5650

[[goal]]
figure = "bench_requests_per_kcycle"
min = 913
max = 913

[[goal]]
figure = "bench_evict_bound_requests_per_kcycle"
min = 533
max = 533

[[goal]]
figure = "bench_snoop_latency_cycles"
min = 7
max = 7

[[goal]]
figure = "bench_slow_home_queue_wait_cycles"
min = 32
max = 32

[[goal]]
figure = "bench_slow_home_tracker_wait_cycles"
min = 271
max = 271

[[goal]]
figure = "bench_slow_home_evict_wait_cycles"
min = 266
max = 266

[[goal]]
figure = "bench_slow_home_read_wait_cycles"
min = 451
max = 451
