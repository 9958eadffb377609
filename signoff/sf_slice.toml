include = "signoff/sf_slice.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/sf_slice.v"
def = "build/flow/orfs/results/asap7/sf_slice/base/6_final.def"
gds = "build/flow/orfs/results/asap7/sf_slice/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the floorplan swaps the flip-flops for scan flip-flops and placement stitches the chains, after synthesis"
