include = ["signoff/sf_slice_compact.limits.toml", "signoff/sf_slice.common.toml", "signoff/sf_slice_compact.tile.toml"]
design = "design.json"

# GRADE
[vars]
clk_period_ps = "1250"

# RELEASE 3.0 TARGET AT 800 MHZ
# Release 2.0's bound: the same netlist, so the same cells and activity, on
# shorter wires.

[[goal]]
figure = "power_mw"
max = 48.0
