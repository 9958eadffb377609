include = ["signoff/sf_slice_compact_1ghz.limits.toml", "signoff/sf_slice.common.toml", "signoff/sf_slice_compact.tile.toml"]
design = "build/grade/design_1ghz.json"

# GRADE
# The 1 GHz grade of the compact tile, signed off on the same routed database
# as its 800 MHz grade.
[vars]
clk_period_ps = "1000"

# RELEASE 3.0 TARGET AT 1 GHZ

[[goal]]
figure = "power_mw"
max = 60.0
