# kiruna_drs_long 1.1 takes the settings, hooks and outline of kiruna_drs_long 1.0, on the RTL of
# release 2.2 with the derivative's patch
include $(abspath $(dir $(DESIGN_CONFIG)))/../1.0/config.mk
LONG_DIR := $(PROJECT_DIR)/long/1.0

# design
LONG_SRC = $(PROJECT_DIR)/build/long-1.1/src/rtl

# macros
# the buses of the middle latency-buffer channel leave it at the column's east end and turn south
# in the landing strip. on the first layouts of release 1.1 the global routes did not converge
# there (29, 41 and 217 tracks over with the strip at 60 um, and with blockages in the channel or
# at its mouth). a strip of 90 um left 1 track over, and the share of Metal3 kept for the detailed
# router at 0.30 in place of 0.35 none.
export MACRO_LANDING_WIDTH = 90

# routing
export ROUTE_LAYER_ADJUSTMENTS = 0.5 0.30 0.15 0.15

# spare clusters
export SPARE_SEED_POINTS = $(PROJECT_DIR)/build/long-1.1/flow/results/3_spare_points.txt
