include = ["signoff/sf_slice.limits.toml", "signoff/sf_slice.common.toml", "signoff/sf_slice.tile.toml"]
design = "design.json"

# GRADE
[vars]
clk_period_ps = "1250"

# RELEASE 2.0 TARGET AT 800 MHZ
# Release 1.4's 45.78 mW plus what the 1 GHz closure adds in SLVT leakage, in
# upsized cells and in hold cells, about 2 mW. The shared targets stand in the
# common file, the own checks' bounds (SLVT share, hold cells, spares) in their
# make targets.

[[goal]]
figure = "power_mw"
max = 48.0
