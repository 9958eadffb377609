include = "signoff/sf_slice.common.toml"
design = "design.json"

# LAYOUT
[files]
synth = "build/flow/synth/sf_slice.v"
def = "build/flow/orfs/results/asap7/sf_slice/base/6_final.def"
gds = "build/flow/orfs/results/asap7/sf_slice/base/6_final.gds"

# RELEASE 1.3 TARGETS
# Power: release 1.2's 45.64 mW plus the spares' own, their leakage and their
# flip-flops' clock, about 0.1 mW (the specification, section "Spare cells").
# Area: kept from release 1.2, with the spares' 75 um2 inside it. The hold
# cells by class and the spares' reach, share and ties are the own checks
# make hold-cells and make spare-check.

[[goal]]
figure = "power_mw"
max = 46.0

[[goal]]
figure = "cell_area_um2"
max = 5650
