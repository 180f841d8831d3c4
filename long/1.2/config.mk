# kiruna_drs_long 1.2 takes the settings, hooks, outline and routing shares of kiruna_drs_long 1.1, on
# the RTL of release 2.3 with the derivative's patch
include $(abspath $(dir $(DESIGN_CONFIG)))/../1.1/config.mk

# design
LONG_SRC = $(PROJECT_DIR)/build/long-1.2/src/rtl

# spare clusters
export SPARE_SEED_POINTS = $(PROJECT_DIR)/build/long-1.2/flow/results/3_spare_points.txt
