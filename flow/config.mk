project := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
scripts := $(project)/flow/scripts

include $(project)/flow/grade.mk

# DESIGN
export DESIGN_NAME = sf_slice
export PLATFORM = asap7
export PLATFORM_DIR = $(project)/build/platform/asap7
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(project)/constraints/func.sdc
export MODE_SDC_DIR = $(project)/constraints

# LIBRARIES AND CORNERS
# LVT first, so that flip-flops, taps, ties and clock buffers are LVT.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)
export ADDITIONAL_LIBS = $(MACRO_LIB)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# SYNTHESIS
export POST_SYNTH_TCL = $(scripts)/flow_sdc.tcl

# FLOORPLAN
# Outline, band, mesh and placement density are the tile's.
SF_TILE ?= sf_slice
include $(project)/flow/tiles/$(SF_TILE).mk
export PRE_FLOORPLAN_TCL = $(scripts)/outline.tcl
export FOOTPRINT_TCL = $(scripts)/pins.tcl
export POST_FLOORPLAN_TCL = $(scripts)/scan_swap.tcl
export REMOVE_ABC_BUFFERS = 1
export SCAN_EXCLUDE = u_core_reset.first_q* u_axi_reset.first_q*

# MACROS, TAPS AND GRID
export MACRO_PLACEMENT_TCL = $(scripts)/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1.5
export TAPCELL_TCL = $(scripts)/taps.tcl
export PDN_TCL = $(scripts)/pdn.tcl
export POST_PDN_TCL = $(scripts)/floorplan_done.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Target density and the placer's arguments are the tile's.
export POST_GLOBAL_PLACE_TCL = $(scripts)/global_place_done.tcl
export POST_DETAIL_PLACE_TCL = $(scripts)/place_done.tcl

# CLOCK TREE
# The macros and the north-edge registers are taken off before the tree and
# hung on branches of their own after it; repair waits until the constraints
# are read again. The tree's cells and its bound on skew are the router's own
# options, in the make include.
export PRE_CTS_TCL = $(scripts)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(scripts)/cts_done.tcl
export SETUP_SLACK_MARGIN = 10

# HOLD MARGINS
# Hold is padded only where it misses until the routed database, where every
# end is read on the extracted wires. Placement estimates read shift and
# register ends within 3.6 ps of the routed wires for 99% of them, but input
# ports up to 25 ps better, so no margin at the tree fits every end: the tree
# pads to none, and the global route to just under none (global_route_setup.tcl).
# The routed margin covers the 2.6 ps by which sign-off's extraction reads hold
# worse than the router's, and 0.6 ps that flat timing in the chip takes from an
# internal end, as the specification derives them.
export TREE_HOLD_MARGIN = 0
export ROUTED_HOLD_MARGIN = 4

# ROUTING
# Detailed routing has ended clean within six iterations; one that has not
# after 24 is not converging, and the stage stops there.
export PRE_GLOBAL_ROUTE_TCL = $(scripts)/global_route_setup.tcl
export DETAILED_ROUTE_END_ITERATION = 24
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(scripts)/final_report_pre.tcl
