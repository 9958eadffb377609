kind = "block"
kit = "asap7"
cells = 54000  # ceiling, twice the 27,000 instances that trial synthesis gave at 32 entries

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The 3.5 mW per macro at 800 MHz, scaled with the clock, since the accesses
# per cycle do not change.
[power]
macro_mw.fakeram_256x128 = 4.375

# CLOCKS
# The 1 GHz grade: axi_clk is still the core clock divided by two.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["func"]
uncertainty_ns = [0.008, 0.035]

# PORTS
# Each budget keeps its share of the cycle at 800 MHz (ord 815, req and rsp
# 560, home 500 of 1,250 ps; AXI 1,000 of 2,500 ps), since the neighbours run
# at the same grade. The neighbor ring stop samples and launches late, so the
# north budget includes our clock insertion.

[[timing.port]]
name = "ord_*"
modes = ["func"]
input_ns = [0.0, 0.652]
output_ns = [0.0, 0.652]
against = "pin"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rsp*"
modes = ["func"]
input_ns = [0.0, 0.448]
output_ns = [0.0, 0.448]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "home_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Scan, test and reset ports in both modes, and every port in shift
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# THROUGHPUT AND LATENCY
# In cycles, as at 800 MHz: 750 requests per 1,000 cycles is 750 M/s.

[[goal]]
figure = "bench_requests_per_kcycle"
min = 750

[[goal]]
figure = "bench_snoop_latency_cycles"
max = 8

# OUTLINE
# The compact tile: a 1.6:1 rectangle at 62% starting utilization of the
# synthesized cells and macros (15,736.9 um2), fixed at its first release:
# 207.144 um x 129.465 um.

[[goal]]
figure = "die_area_um2"
min = 26817
max = 26819

[[goal]]
figure = "die_width_um"
min = 207.14
max = 207.15

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.595
max = 1.605
