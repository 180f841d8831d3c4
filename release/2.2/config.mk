# release 2.2 takes release 2.1's settings, hooks and wire values, on its own RTL
include $(abspath $(dir $(DESIGN_CONFIG)))/../2.1/config.mk

# design
export VERILOG_FILES = $(PROJECT_DIR)/build/release-2.2/src/rtl/drs_pkg.sv \
  $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/build/release-2.2/src/rtl/*.sv)))

export RELEASE_22_DIR := $(PROJECT_DIR)/release/2.2

# macros
# release 2.1's places, with the east mouths of the latency-buffer channels as partial blockages,
# and the mouth blockages on the east edge a strip short of it, for the uplinks' output registers
export MACRO_PLACEMENT_TCL = $(RELEASE_22_DIR)/macros.tcl
export MACRO_PORT_STRIP = 20

# spare clusters
export SPARE_SEED_POINTS = $(PROJECT_DIR)/build/release-2.2/flow/results/3_spare_points.txt
