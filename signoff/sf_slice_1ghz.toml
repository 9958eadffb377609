include = ["signoff/sf_slice_1ghz.limits.toml", "signoff/sf_slice.common.toml", "signoff/sf_slice.tile.toml"]
design = "build/grade/design_1ghz.json"

# GRADE
# The 1 GHz grade of the block, signed off on the 800 MHz grade's routed
# database. Its design description is design.json with the clocks at 1.0 and
# 2.0 ns, written by make grade-design, so that the bench's workload runs at
# this grade's period.
[vars]
clk_period_ps = "1000"

# RELEASE 2.0 TARGET AT 1 GHZ
# The 800 MHz grade's power bound scaled with the clock: the switching power
# follows the frequency, and the macros' 4.375 mW each are the limits'.

[[goal]]
figure = "power_mw"
max = 60.0
