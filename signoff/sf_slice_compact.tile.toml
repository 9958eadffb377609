# COMPACT TILE
# What belongs to this tile's layout: its database, its bump sites and the
# registers clocked apart from the port window.

# LAYOUT
[files]
synth = "build/flow/synth/sf_slice.v"
def = "build/compact/orfs/results/asap7/sf_slice/base/6_final.def"
gds = "build/compact/orfs/results/asap7/sf_slice/base/6_final.gds"

# POWER
# Bump sites on every second M9 strap pair of each rail, 44.44 um apart, the
# two rails' sites alternating, and rows 43.2 um apart, 10.8 and 32.4 um either
# side of the macro band's centre. Nine strap pairs give VDD five columns and
# VSS four. Five points along the M9 strap under each 16 um bump. Written by
# flow/scripts/bump_sources.tcl (make bump-sources TILE=sf_slice_compact).
[power]
sources.VDD = [
  ["M9", 16.192, 3.552], ["M9", 16.192, 6.552], ["M9", 16.192, 9.552], ["M9", 16.192, 12.552], ["M9", 16.192, 15.552],
  ["M9", 16.192, 46.752], ["M9", 16.192, 49.752], ["M9", 16.192, 52.752], ["M9", 16.192, 55.752], ["M9", 16.192, 58.752],
  ["M9", 16.192, 89.952], ["M9", 16.192, 92.952], ["M9", 16.192, 95.952], ["M9", 16.192, 98.952], ["M9", 16.192, 101.952],
  ["M9", 60.632, 3.552], ["M9", 60.632, 6.552], ["M9", 60.632, 9.552], ["M9", 60.632, 12.552], ["M9", 60.632, 15.552],
  ["M9", 60.632, 46.752], ["M9", 60.632, 49.752], ["M9", 60.632, 52.752], ["M9", 60.632, 55.752], ["M9", 60.632, 58.752],
  ["M9", 60.632, 89.952], ["M9", 60.632, 92.952], ["M9", 60.632, 95.952], ["M9", 60.632, 98.952], ["M9", 60.632, 101.952],
  ["M9", 105.072, 3.552], ["M9", 105.072, 6.552], ["M9", 105.072, 9.552], ["M9", 105.072, 12.552], ["M9", 105.072, 15.552],
  ["M9", 105.072, 46.752], ["M9", 105.072, 49.752], ["M9", 105.072, 52.752], ["M9", 105.072, 55.752], ["M9", 105.072, 58.752],
  ["M9", 105.072, 89.952], ["M9", 105.072, 92.952], ["M9", 105.072, 95.952], ["M9", 105.072, 98.952], ["M9", 105.072, 101.952],
  ["M9", 149.512, 3.552], ["M9", 149.512, 6.552], ["M9", 149.512, 9.552], ["M9", 149.512, 12.552], ["M9", 149.512, 15.552],
  ["M9", 149.512, 46.752], ["M9", 149.512, 49.752], ["M9", 149.512, 52.752], ["M9", 149.512, 55.752], ["M9", 149.512, 58.752],
  ["M9", 149.512, 89.952], ["M9", 149.512, 92.952], ["M9", 149.512, 95.952], ["M9", 149.512, 98.952], ["M9", 149.512, 101.952],
  ["M9", 193.952, 3.552], ["M9", 193.952, 6.552], ["M9", 193.952, 9.552], ["M9", 193.952, 12.552], ["M9", 193.952, 15.552],
  ["M9", 193.952, 46.752], ["M9", 193.952, 49.752], ["M9", 193.952, 52.752], ["M9", 193.952, 55.752], ["M9", 193.952, 58.752],
  ["M9", 193.952, 89.952], ["M9", 193.952, 92.952], ["M9", 193.952, 95.952], ["M9", 193.952, 98.952], ["M9", 193.952, 101.952],
]
sources.VSS = [
  ["M9", 35.412, 25.152], ["M9", 35.412, 28.152], ["M9", 35.412, 31.152], ["M9", 35.412, 34.152], ["M9", 35.412, 37.152],
  ["M9", 35.412, 68.352], ["M9", 35.412, 71.352], ["M9", 35.412, 74.352], ["M9", 35.412, 77.352], ["M9", 35.412, 80.352],
  ["M9", 35.412, 111.552], ["M9", 35.412, 114.552], ["M9", 35.412, 117.552], ["M9", 35.412, 120.552], ["M9", 35.412, 123.552],
  ["M9", 79.852, 25.152], ["M9", 79.852, 28.152], ["M9", 79.852, 31.152], ["M9", 79.852, 34.152], ["M9", 79.852, 37.152],
  ["M9", 79.852, 68.352], ["M9", 79.852, 71.352], ["M9", 79.852, 74.352], ["M9", 79.852, 77.352], ["M9", 79.852, 80.352],
  ["M9", 79.852, 111.552], ["M9", 79.852, 114.552], ["M9", 79.852, 117.552], ["M9", 79.852, 120.552], ["M9", 79.852, 123.552],
  ["M9", 124.292, 25.152], ["M9", 124.292, 28.152], ["M9", 124.292, 31.152], ["M9", 124.292, 34.152], ["M9", 124.292, 37.152],
  ["M9", 124.292, 68.352], ["M9", 124.292, 71.352], ["M9", 124.292, 74.352], ["M9", 124.292, 77.352], ["M9", 124.292, 80.352],
  ["M9", 124.292, 111.552], ["M9", 124.292, 114.552], ["M9", 124.292, 117.552], ["M9", 124.292, 120.552], ["M9", 124.292, 123.552],
  ["M9", 168.732, 25.152], ["M9", 168.732, 28.152], ["M9", 168.732, 31.152], ["M9", 168.732, 34.152], ["M9", 168.732, 37.152],
  ["M9", 168.732, 68.352], ["M9", 168.732, 71.352], ["M9", 168.732, 74.352], ["M9", 168.732, 77.352], ["M9", 168.732, 80.352],
  ["M9", 168.732, 111.552], ["M9", 168.732, 114.552], ["M9", 168.732, 117.552], ["M9", 168.732, 120.552], ["M9", 168.732, 123.552],
]

# CLOCKING
# The north outputs' budget counts from the clock pin, so their registers are
# clocked early, on branches near the root (flow/scripts/cts_done.tcl). This
# tile's tree is about 40 ps shorter than release 2.0's, so they aim at 55 ps
# before the registers' mean and came 48.5 to 53.1 ps before it at SS. Aimed at
# 90 ps, as in release 2.0's tile, they came 74 to 77 ps early and the shift
# mode's output hold missed by up to 2.1 ps at FF.

[[timing.offset]]
name = ["u_ord.ord_data_q*", "u_ord.ord_valid_q*"]
reason = "the ord_* outputs have 652 ps of outside delay against the clock pin at 1 GHz, which leaves less than the tree's mean insertion and the launch"
