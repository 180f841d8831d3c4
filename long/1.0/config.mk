# kiruna_drs_long 1.0 takes release 2.1's settings, hooks and wire values, with a latency buffer of
# 1,024 rows, an outline of its own and an earlier clock branch for the latency-buffer macros
LONG_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
include $(LONG_DIR)/../../flow/config.mk
export PROJECT_DIR := $(abspath $(LONG_DIR)/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow
export RELEASE_DIR := $(PROJECT_DIR)/release/2.0
export RELEASE_21_DIR := $(PROJECT_DIR)/release/2.1
export LONG_DIR

export NUM_CORES = 8

# design
export DESIGN_NAME = kiruna_drs_long
export DESIGN_NICKNAME = kiruna_drs_long
LONG_SRC = $(PROJECT_DIR)/build/long-1.0/src/rtl
export VERILOG_FILES = $(LONG_SRC)/drs_pkg.sv \
  $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(LONG_SRC)/*.sv)))

# memories
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x16_c2_bm_bist

# floorplan
# the outline is given, sized for 52% utilization at the floorplan from the derivative's own
# synthesis, with release 1.0's margins between die and core
export DIE_AREA = 0 0 1552.80 2320.92
export CORE_AREA = 4.80 3.78 1548.00 2317.14
export PRE_FLOORPLAN_TCL = $(RELEASE_DIR)/floorplan.tcl
# the pins keep release 2.1's sides and order, which are release 1.2's. the receive pins keep
# their distance below the latency-buffer column, whose lowest macro stands 223.02 um lower than in
# release 2.1, and the uplink and AXI pins keep their places, since the frame buffers and the
# south-west corner stand where release 2.1 has them. a shift in um along each edge, on the tracks
# of the pins' layers.
export BOUNDARY_DEF ?= $(PROJECT_DIR)/build/release-1.2/flow/results/6_final.def
export PIN_SHIFTS = west -223.02 east 0 south 0 north 0
export FOOTPRINT_TCL = $(LONG_DIR)/pins.tcl

# macros
export MACRO_PLACEMENT_TCL = $(LONG_DIR)/macros.tcl
export MACRO_MOUTH_DENSITY = 40
export SPARE_ROOM = 36 3 200
# the capture registers of each latency-buffer macro are placed and fixed with the macros, in the
# first rows below its pins
export CAPTURE_ROWS = 3

# power grid
# release 1.0's grid, whose memory grid names the 1,024-row macro in place of the 512-row one
export PDN_TCL = $(LONG_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RELEASE_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL =
export PRE_DETAIL_PLACE_TCL = $(RELEASE_DIR)/clock_gates.tcl

# wires
export LAYER_PARASITICS_FILE = $(RELEASE_21_DIR)/rc.tcl
export KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
export KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# clock tree
export CLOCK_TAPS_TCL = $(RELEASE_21_DIR)/clock_taps.tcl
export POST_CTS_TCL = $(LONG_DIR)/post_cts.tcl
export HOLD_BARRED_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
# the latency-buffer macros' clock pins leave the tree builder's sinks and hang from a branch of
# clk_core that arrives this much ahead of their capture registers at the slow corner, and the
# capture registers go to the late side of the tree, this far ahead of its latest register
export MACRO_CLOCK_LEAD = 0.25
export MACRO_CLOCK_REACH = 200
export MACRO_CLOCK_STAGES = 4
export CAPTURE_CLOCK_MARGIN = 0.05
export CAPTURE_CLOCK_STAGES = 4
export MACRO_CLOCK_MASTER = RM_IHPSG13_1P_1024x64_c2_bm_bist

# routed design
export ECO_EXTRACT_TCL = $(RELEASE_21_DIR)/eco_extract.tcl
export ROUTED_HOLD_SLACK_MARGIN = 0.02
export ROUTED_CAP_SCALES = slow 1.12 fast 0.88

# spare clusters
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
export SPARE_SEED_POINTS ?= $(PROJECT_DIR)/build/long-1.0/flow/results/3_spare_points.txt

# clock taps
export CLOCK_TAP_BUDGET_UW = 450
