include = "signoff/sf_slice.common.toml"
design = "design.json"

[files]
synth = "build/flow/synth/sf_slice.v"
def = "build/flow/orfs/results/asap7/sf_slice/base/6_final.def"
gds = "build/flow/orfs/results/asap7/sf_slice/base/6_final.gds"
