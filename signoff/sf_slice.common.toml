related_clocks = [["clk", "axi_clk"]]

# MODES

# The functional SDC takes the core clock's period from its grade.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SF_CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# STRUCTURE

[[allow]]
what = "unread_input"
names = [
  "req0_data[0]", "req0_data[1]", "req0_data[2]", "req0_data[3]", "req0_data[4]", "req0_data[5]",
  "req1_data[0]", "req1_data[1]", "req1_data[2]", "req1_data[3]", "req1_data[4]", "req1_data[5]",
  "req2_data[0]", "req2_data[1]", "req2_data[2]", "req2_data[3]", "req2_data[4]", "req2_data[5]",
  "req3_data[0]", "req3_data[1]", "req3_data[2]", "req3_data[3]", "req3_data[4]", "req3_data[5]",
]
reason = "address bits [5:0] select a byte within the 64-byte line, and the filter tracks whole lines"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the registers are 32-bit words at word addresses, so the byte offset within a word is not decoded"

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps the flip-flops for scan flip-flops and placement stitches the chains, after synthesis"

# TARGETS OF BOTH TILES AND GRADES
# One routed database serves both grades of a tile, so its cell area is one
# target. The bench figures are the RTL's, the same at either period and on
# either tile, so each is fixed exactly.

[[goal]]
figure = "cell_area_um2"
max = 6100

[[goal]]
figure = "bench_requests_per_kcycle"
min = 917
max = 917

[[goal]]
figure = "bench_evict_bound_requests_per_kcycle"
min = 538
max = 538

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
min = 299
max = 299

[[goal]]
figure = "bench_slow_home_evict_wait_cycles"
min = 290
max = 290

[[goal]]
figure = "bench_slow_home_read_wait_cycles"
min = 335
max = 335
