# kiruna_drs_long 1.1 takes the settings, hooks and outline of kiruna_drs_long 1.0, on the RTL of
# release 2.2 with the derivative's patch
include $(abspath $(dir $(DESIGN_CONFIG)))/../1.0/config.mk
LONG_DIR := $(PROJECT_DIR)/long/1.0

# design
LONG_SRC = $(PROJECT_DIR)/build/long-1.1/src/rtl

# macros
# the buses of the middle latency-buffer channel leave it at the column's east end and turn south
# in the landing strip, and the global routes of release 1.1 did not converge there (29 tracks
# over as release 1.0 was set, 41 to 1,103 with blockages in the channel or at its mouth). a
# landing strip of 90 um left 1 track over, and blocks of rows against its east side keep room for
# the spare clusters that the strip pushes away.
export MACRO_LANDING_WIDTH = 90
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/long/1.1/macros.tcl

# routing
# with the strip alone the routes still ended 1 to 6 tracks over, at the channel's mouth or in the
# corridor west of the derandomizers, as the placement changed a little. the shares that the global
# route keeps for the detailed router are therefore 0.45 on Metal2, 0.25 on Metal3 and 0.10 on
# Metal4 and Metal5, in place of 0.5, 0.35 and 0.15.
export ROUTE_LAYER_ADJUSTMENTS = 0.45 0.25 0.10 0.10

# spare clusters
export SPARE_SEED_POINTS = $(PROJECT_DIR)/build/long-1.1/flow/results/3_spare_points.txt
