# COMPACT TILE
# The derivative tile of release 3.0: the same netlist, pins and budgets in a
# 1.6:1 outline at 62% starting utilization.

# THREADS
# Seven, so that this tile's flow runs beside release 2.0's eight on fifteen
# cores.
TILE_THREADS := 7

# OUTLINE
# The synthesized cells and macros (15,736.9 um2) at 62% need at most
# 25,382 um2 of core. With margins of 2.16 um on the west, east and south, the
# die's height from its width at 1.6:1, and the core on whole sites and rows,
# 3,756 sites by 463 rows give 202.824 x 125.010 um of core (62.07%) and a die
# of 207.144 x 129.465 um (26,818 um2). A row more falls under 62%, a site pair
# more exceeds the area limit. The outline is fixed since then, and release
# 3.2's netlist (15,704.6 um2) fills 61.94% of it, so the floor stands at that
# share and no longer at 62%.
export DIE_AREA = 0 0 207.144 129.465
export CORE_AREA = 2.16 2.16 204.984 127.17
export CORE_UTILIZATION_LIMIT = 0.625
export CORE_UTILIZATION_MIN = 0.619

# MACRO BAND
# Release 2.0's pairs, channels included, since the channels' 11 um give the
# ~565 vertical tracks that a pair's ~530 nets need. The gap takes the rest,
# 25.06 um. It holds the north pins (90 ordered-network ports and the two
# clocks at five M5 tracks each, 22.6 um with the ends) and the strip of output
# registers (about 50 um2 of flip-flops and port buffers in 12 rows, 22 um at
# 70%).
export BAND_CHANNEL_WIDTH = 11.0
export BAND_GAP_MIN = 22.6

# The logic band under the macros is 41.0 um tall. With the gap kept for the
# ordered output queue, as in release 2.0's tile, 65% of the band lay under
# cells at the first global route (compact_2) and the gap stood 11% full. The
# queue (about 140 um2 outside the register strip) takes 16.2 um under the
# strip, 34% full. The 64.6 um of gap below it take logic at no more than 30%,
# about 490 um2: opened in full they filled half of it and overflowed at the
# gap's mouth (compact_3), since every wire of their cells leaves through it.
export ORD_QUEUE_HEIGHT = 16.2
export GAP_LOGIC_DENSITY = 30

# MESH
# Each pair of macros is 44.44 um wide, so M9 pairs at half that pitch stand
# over every macro at the same place. Nine pairs, symmetric about the die's
# vertical centre line, put the first VSS strap 11.032 um into the core; each
# macro then has a VSS and a VDD strap over it, at least 1.6 um from its
# edges. M8 keeps release 2.0's pitch, with six pairs symmetric about the
# die's horizontal centre line.
export MESH_PITCH_M8 = 21.6
export MESH_OFFSET_M8 = 7.072
export MESH_PITCH_M9 = 22.22
export MESH_OFFSET_M9 = 11.032

# PLACEMENT
# The logic has the band under the macros (202.8 x 41.0 um) and up to 490 um2
# of the gap. Placed cells and taps, about 5,520 um2, fill 63% of that, so the
# target density of 0.60 spreads them over all of it. The placer swells cells
# where the routes would fill more than 90% of the tracks, as in release 2.0's
# tile.
export PLACE_DENSITY = 0.60
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# CLOCK
# The branches of the macros and the north registers are tuned on estimates
# from the extraction rules, which follow the routed wires, and the macros are
# evened at the tree, so that their window holds before routing.
export CLOCK_BRANCH_ESTIMATE = extraction
# The outputs need insertion under 187 ps at SS at 1 GHz. This tile's tree
# has a mean of about 211 ps there at the tree, 45 ps under release 2.0's, so
# its output registers aim at 55 ps before the mean (about 156 ps), against
# release 2.0's 90.
# At 90 ps (compact_6 to compact_8) they came 74 to 77 ps before it, and their
# hold in the shift mode, which times every core output against the mean,
# missed by up to 2.1 ps at FF. The tree's levels stand 50 ps or more apart,
# so a branch may take one small buffer to reach its aim. The credit register
# aims at 30 ps: at 40 ps it came out of routing 51.3 ps before the mean at SS,
# over the 50 ps port window (compact_6).
export NORTH_OUTPUT_EARLY = 55.0
export NORTH_BRANCH_STAGES = 1
export NORTH_CREDIT_EARLY = 30.0
