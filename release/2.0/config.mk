# release 2.0 takes release 1.0's settings and keeps release 1.2's boundary
RELEASE_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
include $(RELEASE_DIR)/../../flow/config.mk
export PROJECT_DIR := $(abspath $(RELEASE_DIR)/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow
export RELEASE_DIR

export NUM_CORES = 8

# design
export VERILOG_FILES = $(PROJECT_DIR)/build/release-2.0/src/rtl/drs_pkg.sv \
  $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/build/release-2.0/src/rtl/*.sv)))

# floorplan
# the outline is release 1.2's, given exactly, so the sizing from the cell area is not used. the
# pins are placed at the floorplan where release 1.2's final layout has them, and are fixed.
export DIE_AREA = 0 0 1410.72 2109.24
export CORE_AREA = 4.80 3.78 1405.92 2105.46
export PRE_FLOORPLAN_TCL = $(RELEASE_DIR)/floorplan.tcl
export BOUNDARY_DEF ?= $(PROJECT_DIR)/build/release-1.2/flow/results/6_final.def
export FOOTPRINT_TCL = $(RELEASE_DIR)/pins.tcl

# macros
export MACRO_PLACEMENT_TCL = $(RELEASE_DIR)/macros.tcl
export MACRO_MOUTH_DENSITY = 40
# blocks of rows kept free in each macro channel for the spare clusters: width in um, rows, and
# the longest distance in um between two blocks along a channel
export SPARE_ROOM = 36 3 200

# placement
# with every pin fixed the flow skips its first global placement, so the stitch hook places the
# cells itself before it orders the chains. the pins need no constraints.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RELEASE_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL =

# clock gates
export PRE_DETAIL_PLACE_TCL = $(RELEASE_DIR)/clock_gates.tcl
