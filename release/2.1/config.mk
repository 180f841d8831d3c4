# release 2.1 takes release 2.0's settings and hooks, with wire values of its own from the
# floorplan on
include $(abspath $(dir $(DESIGN_CONFIG)))/../2.0/config.mk
export RELEASE_DIR := $(PROJECT_DIR)/release/2.0
export RELEASE_21_DIR := $(PROJECT_DIR)/release/2.1

# wires
# every stage that times the design reads the layer values fitted to the kit's extraction of
# release 2.0's final layout, with the via resistances of the kit's technology LEF
export LAYER_PARASITICS_FILE = $(RELEASE_21_DIR)/rc.tcl
export KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
export KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# clock tree
export CLOCK_TAPS_TCL = $(RELEASE_21_DIR)/clock_taps.tcl
export POST_CTS_TCL = $(RELEASE_21_DIR)/post_cts.tcl
# hold is repaired at the tree stage with delay cells
export HOLD_BARRED_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# routed design
# the routed repairs act on the kit's extraction, which is sign-off's, so they keep a touch-up
# margin only
export ECO_EXTRACT_TCL = $(RELEASE_21_DIR)/eco_extract.tcl
export ROUTED_HOLD_SLACK_MARGIN = 0.02
# capacitance of each of the flow's corners against the nominal extraction, as sign-off spreads
# its corners
export ROUTED_CAP_SCALES = slow 1.12 fast 0.88

# macros
# release 2.0's places, with blocks of rows kept free for the spare clusters along the west side of
# the east corridor as well
export MACRO_PLACEMENT_TCL = $(RELEASE_21_DIR)/macros.tcl

# spare clusters
# the spare stage's cover runs ahead of the tree on the placed design with release 1.2's settings,
# and the taps serve its points. the spare stage after routing takes those points first.
export SPARE_PREFIX = spare_
export SPARE_RADIUS = 150
export SPARE_PLAN_RADIUS = 140
export SPARE_BIN = 10
export SPARE_SPREAD = 20
export SPARE_SPREAD_MARGIN = 2
export SPARE_LONG_SPREADS = 30
export SPARE_FANOUT = 8
export SPARE_PORT_CLEARANCE = 5
export SPARE_LEGAL_MOVE = 25
export SPARE_SEED_POINTS ?= $(PROJECT_DIR)/build/release-2.1/flow/results/3_spare_points.txt

# clock taps
# the taps are held to 450 uW of sign-off's power. the goal leaves 0.52 mW over a trial's layout
# without taps, and the rest is kept for the spread between layouts.
export CLOCK_TAP_BUDGET_UW = 450
