include = "signoff/sf_slice.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/sf_slice.v"
def = "build/flow/orfs/results/asap7/sf_slice/base/6_final.def"
gds = "build/flow/orfs/results/asap7/sf_slice/base/6_final.gds"

# POWER
# Bump sites 43.2 um apart for each rail, the two rails' sites alternating, and
# five points along the M9 strap under each 16 um bump; written by
# flow/scripts/bump_sources.tcl (make bump-sources).
[power]
sources.VDD = [
  ["M9", 10.160, 4.160], ["M9", 10.160, 7.160], ["M9", 10.160, 10.160], ["M9", 10.160, 13.160], ["M9", 10.160, 16.160],
  ["M9", 10.160, 47.360], ["M9", 10.160, 50.360], ["M9", 10.160, 53.360], ["M9", 10.160, 56.360], ["M9", 10.160, 59.360],
  ["M9", 10.160, 90.560], ["M9", 10.160, 93.560], ["M9", 10.160, 96.560], ["M9", 10.160, 99.560], ["M9", 10.160, 102.560],
  ["M9", 53.360, 4.160], ["M9", 53.360, 7.160], ["M9", 53.360, 10.160], ["M9", 53.360, 13.160], ["M9", 53.360, 16.160],
  ["M9", 53.360, 47.360], ["M9", 53.360, 50.360], ["M9", 53.360, 53.360], ["M9", 53.360, 56.360], ["M9", 53.360, 59.360],
  ["M9", 53.360, 90.560], ["M9", 53.360, 93.560], ["M9", 53.360, 96.560], ["M9", 53.360, 99.560], ["M9", 53.360, 102.560],
  ["M9", 96.560, 4.160], ["M9", 96.560, 7.160], ["M9", 96.560, 10.160], ["M9", 96.560, 13.160], ["M9", 96.560, 16.160],
  ["M9", 96.560, 47.360], ["M9", 96.560, 50.360], ["M9", 96.560, 53.360], ["M9", 96.560, 56.360], ["M9", 96.560, 59.360],
  ["M9", 96.560, 90.560], ["M9", 96.560, 93.560], ["M9", 96.560, 96.560], ["M9", 96.560, 99.560], ["M9", 96.560, 102.560],
  ["M9", 139.760, 4.160], ["M9", 139.760, 7.160], ["M9", 139.760, 10.160], ["M9", 139.760, 13.160], ["M9", 139.760, 16.160],
  ["M9", 139.760, 47.360], ["M9", 139.760, 50.360], ["M9", 139.760, 53.360], ["M9", 139.760, 56.360], ["M9", 139.760, 59.360],
  ["M9", 139.760, 90.560], ["M9", 139.760, 93.560], ["M9", 139.760, 96.560], ["M9", 139.760, 99.560], ["M9", 139.760, 102.560],
  ["M9", 182.960, 4.160], ["M9", 182.960, 7.160], ["M9", 182.960, 10.160], ["M9", 182.960, 13.160], ["M9", 182.960, 16.160],
  ["M9", 182.960, 47.360], ["M9", 182.960, 50.360], ["M9", 182.960, 53.360], ["M9", 182.960, 56.360], ["M9", 182.960, 59.360],
  ["M9", 182.960, 90.560], ["M9", 182.960, 93.560], ["M9", 182.960, 96.560], ["M9", 182.960, 99.560], ["M9", 182.960, 102.560],
]
sources.VSS = [
  ["M9", 28.760, 22.760], ["M9", 28.760, 25.760], ["M9", 28.760, 28.760], ["M9", 28.760, 31.760], ["M9", 28.760, 34.760],
  ["M9", 28.760, 65.960], ["M9", 28.760, 68.960], ["M9", 28.760, 71.960], ["M9", 28.760, 74.960], ["M9", 28.760, 77.960],
  ["M9", 28.760, 109.160], ["M9", 28.760, 112.160], ["M9", 28.760, 115.160], ["M9", 28.760, 118.160], ["M9", 28.760, 121.160],
  ["M9", 71.960, 22.760], ["M9", 71.960, 25.760], ["M9", 71.960, 28.760], ["M9", 71.960, 31.760], ["M9", 71.960, 34.760],
  ["M9", 71.960, 65.960], ["M9", 71.960, 68.960], ["M9", 71.960, 71.960], ["M9", 71.960, 74.960], ["M9", 71.960, 77.960],
  ["M9", 71.960, 109.160], ["M9", 71.960, 112.160], ["M9", 71.960, 115.160], ["M9", 71.960, 118.160], ["M9", 71.960, 121.160],
  ["M9", 115.160, 22.760], ["M9", 115.160, 25.760], ["M9", 115.160, 28.760], ["M9", 115.160, 31.760], ["M9", 115.160, 34.760],
  ["M9", 115.160, 65.960], ["M9", 115.160, 68.960], ["M9", 115.160, 71.960], ["M9", 115.160, 74.960], ["M9", 115.160, 77.960],
  ["M9", 115.160, 109.160], ["M9", 115.160, 112.160], ["M9", 115.160, 115.160], ["M9", 115.160, 118.160], ["M9", 115.160, 121.160],
  ["M9", 158.360, 22.760], ["M9", 158.360, 25.760], ["M9", 158.360, 28.760], ["M9", 158.360, 31.760], ["M9", 158.360, 34.760],
  ["M9", 158.360, 65.960], ["M9", 158.360, 68.960], ["M9", 158.360, 71.960], ["M9", 158.360, 74.960], ["M9", 158.360, 77.960],
  ["M9", 158.360, 109.160], ["M9", 158.360, 112.160], ["M9", 158.360, 115.160], ["M9", 158.360, 118.160], ["M9", 158.360, 121.160],
  ["M9", 201.560, 22.760], ["M9", 201.560, 25.760], ["M9", 201.560, 28.760], ["M9", 201.560, 31.760], ["M9", 201.560, 34.760],
  ["M9", 201.560, 65.960], ["M9", 201.560, 68.960], ["M9", 201.560, 71.960], ["M9", 201.560, 74.960], ["M9", 201.560, 77.960],
  ["M9", 201.560, 109.160], ["M9", 201.560, 112.160], ["M9", 201.560, 115.160], ["M9", 201.560, 118.160], ["M9", 201.560, 121.160],
]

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
