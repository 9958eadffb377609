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
  ["M9", 9.760, 3.760], ["M9", 9.760, 6.760], ["M9", 9.760, 9.760], ["M9", 9.760, 12.760], ["M9", 9.760, 15.760],
  ["M9", 9.760, 46.960], ["M9", 9.760, 49.960], ["M9", 9.760, 52.960], ["M9", 9.760, 55.960], ["M9", 9.760, 58.960],
  ["M9", 9.760, 90.160], ["M9", 9.760, 93.160], ["M9", 9.760, 96.160], ["M9", 9.760, 99.160], ["M9", 9.760, 102.160],
  ["M9", 52.960, 3.760], ["M9", 52.960, 6.760], ["M9", 52.960, 9.760], ["M9", 52.960, 12.760], ["M9", 52.960, 15.760],
  ["M9", 52.960, 46.960], ["M9", 52.960, 49.960], ["M9", 52.960, 52.960], ["M9", 52.960, 55.960], ["M9", 52.960, 58.960],
  ["M9", 52.960, 90.160], ["M9", 52.960, 93.160], ["M9", 52.960, 96.160], ["M9", 52.960, 99.160], ["M9", 52.960, 102.160],
  ["M9", 96.160, 3.760], ["M9", 96.160, 6.760], ["M9", 96.160, 9.760], ["M9", 96.160, 12.760], ["M9", 96.160, 15.760],
  ["M9", 96.160, 46.960], ["M9", 96.160, 49.960], ["M9", 96.160, 52.960], ["M9", 96.160, 55.960], ["M9", 96.160, 58.960],
  ["M9", 96.160, 90.160], ["M9", 96.160, 93.160], ["M9", 96.160, 96.160], ["M9", 96.160, 99.160], ["M9", 96.160, 102.160],
  ["M9", 139.360, 3.760], ["M9", 139.360, 6.760], ["M9", 139.360, 9.760], ["M9", 139.360, 12.760], ["M9", 139.360, 15.760],
  ["M9", 139.360, 46.960], ["M9", 139.360, 49.960], ["M9", 139.360, 52.960], ["M9", 139.360, 55.960], ["M9", 139.360, 58.960],
  ["M9", 139.360, 90.160], ["M9", 139.360, 93.160], ["M9", 139.360, 96.160], ["M9", 139.360, 99.160], ["M9", 139.360, 102.160],
  ["M9", 182.560, 3.760], ["M9", 182.560, 6.760], ["M9", 182.560, 9.760], ["M9", 182.560, 12.760], ["M9", 182.560, 15.760],
  ["M9", 182.560, 46.960], ["M9", 182.560, 49.960], ["M9", 182.560, 52.960], ["M9", 182.560, 55.960], ["M9", 182.560, 58.960],
  ["M9", 182.560, 90.160], ["M9", 182.560, 93.160], ["M9", 182.560, 96.160], ["M9", 182.560, 99.160], ["M9", 182.560, 102.160],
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
