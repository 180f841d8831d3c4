# stages of kiruna_drs_long 1.0 that differ from release 2.1's, run with the flow's own variables

# the latency-buffer macros' clock pins leave the tree builder's sinks ahead of the tree
export PRE_CTS_TCL = $(LONG_DIR)/pre_cts.tcl

# floorplan and scan, with the macros, capture registers and pins of this floorplan
.PHONY: check-floorplan-long-1.0
FLOORPLAN_DEF_CHECKED ?= $(RESULTS_DIR)/2_floorplan.def
PLACED_DEF_CHECKED ?= $(RESULTS_DIR)/3_place.def
check-floorplan-long-1.0:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN_DEF_CHECKED) --placed $(PLACED_DEF_CHECKED) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --utilization $(CORE_UTILIZATION_TARGET) --aspect $(CORE_ASPECT) \
	  --channel $(MACRO_CHANNEL) --west-gap $(MACRO_WEST_GAP) --east-gap $(MACRO_EAST_GAP) --grid $(MACRO_GRID) \
	  --east-corridor $(MACRO_EAST_CORRIDOR) --keepout $(MACRO_KEEPOUT) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --long-latency --pins-from $(BOUNDARY_DEF)

# the global route's own estimates, for the correlation with the final layout, from the kit's
# extraction rules
grt-estimates do-grt-typical: export LAYER_PARASITICS_FILE = $(LONG_DIR)/estimate_rc.tcl
