# RELEASE 2.0 TILE
# What belongs to this tile's layout: its database, its bump sites and the
# registers clocked apart from the port window.

# LAYOUT
[files]
synth = "build/flow/synth/sf_slice.v"
def = "build/flow/orfs/results/asap7/sf_slice/base/6_final.def"
gds = "build/flow/orfs/results/asap7/sf_slice/base/6_final.gds"

# POWER
# Bump sites 43.2 um apart for each rail, the two rails' sites alternating:
# columns on every second M9 strap pair, mirror images about the die's centre
# line, and rows 10.8 and 32.4 um either side of the macro band's centre. Five
# points along the M9 strap under each 16 um bump. Written by
# flow/scripts/bump_sources.tcl (make bump-sources).
[power]
sources.VDD = [
  ["M9", 14.433, 12.480], ["M9", 14.433, 15.480], ["M9", 14.433, 18.480], ["M9", 14.433, 21.480], ["M9", 14.433, 24.480],
  ["M9", 14.433, 55.680], ["M9", 14.433, 58.680], ["M9", 14.433, 61.680], ["M9", 14.433, 64.680], ["M9", 14.433, 67.680],
  ["M9", 14.433, 98.880], ["M9", 14.433, 101.880], ["M9", 14.433, 104.880], ["M9", 14.433, 107.880], ["M9", 14.433, 110.880],
  ["M9", 57.633, 12.480], ["M9", 57.633, 15.480], ["M9", 57.633, 18.480], ["M9", 57.633, 21.480], ["M9", 57.633, 24.480],
  ["M9", 57.633, 55.680], ["M9", 57.633, 58.680], ["M9", 57.633, 61.680], ["M9", 57.633, 64.680], ["M9", 57.633, 67.680],
  ["M9", 57.633, 98.880], ["M9", 57.633, 101.880], ["M9", 57.633, 104.880], ["M9", 57.633, 107.880], ["M9", 57.633, 110.880],
  ["M9", 100.833, 12.480], ["M9", 100.833, 15.480], ["M9", 100.833, 18.480], ["M9", 100.833, 21.480], ["M9", 100.833, 24.480],
  ["M9", 100.833, 55.680], ["M9", 100.833, 58.680], ["M9", 100.833, 61.680], ["M9", 100.833, 64.680], ["M9", 100.833, 67.680],
  ["M9", 100.833, 98.880], ["M9", 100.833, 101.880], ["M9", 100.833, 104.880], ["M9", 100.833, 107.880], ["M9", 100.833, 110.880],
  ["M9", 144.033, 12.480], ["M9", 144.033, 15.480], ["M9", 144.033, 18.480], ["M9", 144.033, 21.480], ["M9", 144.033, 24.480],
  ["M9", 144.033, 55.680], ["M9", 144.033, 58.680], ["M9", 144.033, 61.680], ["M9", 144.033, 64.680], ["M9", 144.033, 67.680],
  ["M9", 144.033, 98.880], ["M9", 144.033, 101.880], ["M9", 144.033, 104.880], ["M9", 144.033, 107.880], ["M9", 144.033, 110.880],
  ["M9", 187.233, 12.480], ["M9", 187.233, 15.480], ["M9", 187.233, 18.480], ["M9", 187.233, 21.480], ["M9", 187.233, 24.480],
  ["M9", 187.233, 55.680], ["M9", 187.233, 58.680], ["M9", 187.233, 61.680], ["M9", 187.233, 64.680], ["M9", 187.233, 67.680],
  ["M9", 187.233, 98.880], ["M9", 187.233, 101.880], ["M9", 187.233, 104.880], ["M9", 187.233, 107.880], ["M9", 187.233, 110.880],
]
sources.VSS = [
  ["M9", 33.033, 34.080], ["M9", 33.033, 37.080], ["M9", 33.033, 40.080], ["M9", 33.033, 43.080], ["M9", 33.033, 46.080],
  ["M9", 33.033, 77.280], ["M9", 33.033, 80.280], ["M9", 33.033, 83.280], ["M9", 33.033, 86.280], ["M9", 33.033, 89.280],
  ["M9", 33.033, 120.480], ["M9", 33.033, 123.480], ["M9", 33.033, 126.480], ["M9", 33.033, 129.480], ["M9", 33.033, 132.480],
  ["M9", 76.233, 34.080], ["M9", 76.233, 37.080], ["M9", 76.233, 40.080], ["M9", 76.233, 43.080], ["M9", 76.233, 46.080],
  ["M9", 76.233, 77.280], ["M9", 76.233, 80.280], ["M9", 76.233, 83.280], ["M9", 76.233, 86.280], ["M9", 76.233, 89.280],
  ["M9", 76.233, 120.480], ["M9", 76.233, 123.480], ["M9", 76.233, 126.480], ["M9", 76.233, 129.480], ["M9", 76.233, 132.480],
  ["M9", 119.433, 34.080], ["M9", 119.433, 37.080], ["M9", 119.433, 40.080], ["M9", 119.433, 43.080], ["M9", 119.433, 46.080],
  ["M9", 119.433, 77.280], ["M9", 119.433, 80.280], ["M9", 119.433, 83.280], ["M9", 119.433, 86.280], ["M9", 119.433, 89.280],
  ["M9", 119.433, 120.480], ["M9", 119.433, 123.480], ["M9", 119.433, 126.480], ["M9", 119.433, 129.480], ["M9", 119.433, 132.480],
  ["M9", 162.633, 34.080], ["M9", 162.633, 37.080], ["M9", 162.633, 40.080], ["M9", 162.633, 43.080], ["M9", 162.633, 46.080],
  ["M9", 162.633, 77.280], ["M9", 162.633, 80.280], ["M9", 162.633, 83.280], ["M9", 162.633, 86.280], ["M9", 162.633, 89.280],
  ["M9", 162.633, 120.480], ["M9", 162.633, 123.480], ["M9", 162.633, 126.480], ["M9", 162.633, 129.480], ["M9", 162.633, 132.480],
  ["M9", 205.833, 34.080], ["M9", 205.833, 37.080], ["M9", 205.833, 40.080], ["M9", 205.833, 43.080], ["M9", 205.833, 46.080],
  ["M9", 205.833, 77.280], ["M9", 205.833, 80.280], ["M9", 205.833, 83.280], ["M9", 205.833, 86.280], ["M9", 205.833, 89.280],
  ["M9", 205.833, 120.480], ["M9", 205.833, 123.480], ["M9", 205.833, 126.480], ["M9", 205.833, 129.480], ["M9", 205.833, 132.480],
]

# CLOCKING
# The north outputs' budget counts from the clock pin, so their registers are
# clocked 90 ps before the registers' mean, on branches near the root
# (flow/scripts/cts_done.tcl). The paths into them keep over 40 ps of setup.

[[timing.offset]]
name = ["u_ord.ord_data_q*", "u_ord.ord_valid_q*"]
reason = "the ord_* outputs have 652 ps of outside delay against the clock pin at 1 GHz, which leaves less than the tree's mean insertion and the launch"
