# RELEASE 2.0 TILE
# The tile that the current chip keeps. Its outline, pins and floorplan stay
# release 2.0's, so none of these settings changes while the block is in that
# chip.

# THREADS
# The placer and the router split their work by thread, so the layout depends
# on the count. Release 2.0 ran at eight.
TILE_THREADS := 8

# OUTLINE
# Frozen with the RTL. It was derived at 54% utilization of the synthesized
# cells and macros. The highest share that has routed is 59.8% of the core after
# the tree and repairs (release 1.0), and release 1.3 grew by 4.2 points from
# the floorplan to the routed block. So the synthesized share may reach
# 59.8 - 4.2 = 55.6% before the floorplan stops. A 1 GHz layout that repairs
# more than release 1.3 ends above 59.8%, where the central gap and the channel
# mouths are the first to overflow.
export DIE_AREA = 0 0 220.266 137.666
export CORE_AREA = 2.16 2.16 218.106 136.08
export CORE_UTILIZATION_LIMIT = 0.556
export CORE_UTILIZATION_MIN = 0.54

# MACRO BAND
export BAND_CHANNEL_WIDTH = 11.0
export BAND_GAP_MIN = 30.0
# The ordered output queue's region takes the whole gap.
export ORD_QUEUE_HEIGHT = 84.0
export GAP_LOGIC_DENSITY = 0

# MESH
# Strap pairs 21.6 um apart on M8 and M9, symmetric about the die's centre
# lines, so that every macro has an M9 pair over it.
export MESH_PITCH_M8 = 21.6
export MESH_OFFSET_M8 = 11.173
export MESH_PITCH_M9 = 21.6
export MESH_OFFSET_M9 = 9.273

# PLACEMENT
# The logic fills about a third of the core outside the macro band. At a target
# density of 0.62 the placer packed the bank select's wide AO and OA cells into
# the lower part of the central gap, where the global route overflowed by one
# track; at 0.50 they spread.
export PLACE_DENSITY = 0.50
# The placer swells cells where the routes would fill more than 90% of the
# tracks, not 100%, which keeps the mouths of the channels and of the gap clear.
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9

# CLOCK
# The branches of the macros and the north registers were tuned on placement
# estimates, and the routed database's trim evens the macros.
export CLOCK_BRANCH_ESTIMATE = placement
export NORTH_OUTPUT_EARLY = 90.0
export NORTH_BRANCH_STAGES = 0
export NORTH_CREDIT_EARLY = 40.0
