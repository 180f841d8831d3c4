# release 2.3 takes release 2.2's settings, hooks, wire values and blockages, on its own RTL
include $(abspath $(dir $(DESIGN_CONFIG)))/../2.2/config.mk

# design
export VERILOG_FILES = $(PROJECT_DIR)/build/release-2.3/src/rtl/drs_pkg.sv \
  $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/build/release-2.3/src/rtl/*.sv)))

# spare clusters
export SPARE_SEED_POINTS = $(PROJECT_DIR)/build/release-2.3/flow/results/3_spare_points.txt

# routing
# every vertical route between the lanes and the derandomizer and frame-buffer channels passes the
# west edge of the east column, and with release 2.3's netlist the global route ended a track over
# there (x 634 to 641 um, y 734 to 742 um). the shares that the global route keeps for the detailed
# router are therefore kiruna_drs_long 1.1's, 0.45 on Metal2, 0.25 on Metal3 and 0.10 above.
export ROUTE_LAYER_ADJUSTMENTS = 0.45 0.25 0.10 0.10

# clock taps
# release 2.3's clk_core trees came out with 187 buffers above the gates where release 2.2's had 94,
# and drew 0.33 mW more at the workload run, so the layout without its taps would draw about
# 16.29 mW. the taps are therefore held to 150 uW, which leaves 60 uW of the goal for the spread
# between layouts.
export CLOCK_TAP_BUDGET_UW = 150
