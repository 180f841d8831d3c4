# views and checks of the release 2.0 stages, run with the flow's own variables

# the globally placed design as DEF, for the early sign-off run of every landing
.PHONY: def-global-place
def-global-place:
	ODB_FILE=$(RESULTS_DIR)/3_3_place_gp.odb DEF_FILE=$(RESULTS_DIR)/3_3_place_gp.def \
	  $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl

# clock gates against their register groups
.PHONY: report-gates
report-gates:
	REPORT_ODB=$(RESULTS_DIR)/3_place.odb REPORT_STAGE="after detailed placement" \
	  $(OPENROAD_CMD) $(RELEASE_DIR)/gate_report.tcl > $(REPORTS_DIR)/3_place_gates.rpt 2>&1
	@tail -1 $(REPORTS_DIR)/3_place_gates.rpt

# floorplan and scan targets, with every macro held to the boundary layout
.PHONY: check-floorplan-2.0
FLOORPLAN_DEF_CHECKED ?= $(RESULTS_DIR)/2_floorplan.def
PLACED_DEF_CHECKED ?= $(RESULTS_DIR)/3_place.def
check-floorplan-2.0:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN_DEF_CHECKED) --placed $(PLACED_DEF_CHECKED) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --utilization $(CORE_UTILIZATION_TARGET) --aspect $(CORE_ASPECT) \
	  --channel $(MACRO_CHANNEL) --west-gap $(MACRO_WEST_GAP) --east-gap $(MACRO_EAST_GAP) --grid $(MACRO_GRID) \
	  --east-corridor $(MACRO_EAST_CORRIDOR) --keepout $(MACRO_KEEPOUT) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) --macros-from $(BOUNDARY_DEF)

# clock trees: each root and each gate's subtree
.PHONY: report-clock-trees report-clock-trees-final
report-clock-trees:
	REPORT_ODB=$(RESULTS_DIR)/4_cts.odb REPORT_SDC=$(CONSTRAINTS_SDC) REPORT_WIRES=placement \
	  $(OPENROAD_CMD) $(RELEASE_DIR)/clock_trees.tcl > $(REPORTS_DIR)/4_cts_trees.rpt 2>&1
	@grep '^clock trees' $(REPORTS_DIR)/4_cts_trees.rpt
report-clock-trees-final:
	REPORT_ODB=$(RESULTS_DIR)/6_final.odb REPORT_SDC=$(CONSTRAINTS_SDC) REPORT_WIRES=extracted \
	  $(OPENROAD_CMD) $(RELEASE_DIR)/clock_trees.tcl > $(REPORTS_DIR)/6_final_trees.rpt 2>&1
	@grep '^clock trees' $(REPORTS_DIR)/6_final_trees.rpt

# overflow at the end of the global route
# the stage's last incremental route writes its congestion report only where some gcell is
# over its adjusted capacity, so a report of that route means overflow. the stage removes old
# reports before it starts.
.PHONY: check-global-route
GLOBAL_ROUTE_LOG ?= $(LOG_DIR)/5_1_grt.log
GLOBAL_ROUTE_CONGESTION ?= $(REPORTS_DIR)/congestion_post_recover_power.rpt
check-global-route:
	@grep -q -- '-congestion_report_file .*/congestion_post_recover_power.rpt' $(GLOBAL_ROUTE_LOG) || \
	  { echo "FAIL global route: $(GLOBAL_ROUTE_LOG) shows no last incremental route"; exit 1; }
	@if [ ! -e $(GLOBAL_ROUTE_CONGESTION) ]; then \
	  echo "PASS global route: no gcell over the adjusted capacity after the repairs"; \
	else \
	  awk '/^violation type/ { cells++ } \
	    match($$0, /congestion:[0-9]+/) { tracks += substr($$0, RSTART + 11, RLENGTH - 11); read++ } \
	    END { if (cells == 0 || read != cells) { print "FAIL global route: $(GLOBAL_ROUTE_CONGESTION) could not be read"; exit 1 } \
	      printf "FAIL global route: %d tracks over the adjusted capacity in %d gcells after the repairs\n", tracks, cells; \
	      exit 1 }' $(GLOBAL_ROUTE_CONGESTION); \
	fi

# slews repaired once more on the extracted wires of the routed design
.PHONY: do-5_5_slew
do-5_5_slew:
	set -o pipefail; $(OPENROAD_CMD) $(RELEASE_DIR)/slew_repair.tcl 2>&1 | tee $(LOG_DIR)/5_5_slew.log
	cp $(RESULTS_DIR)/5_5_slew.odb $(RESULTS_DIR)/5_route.odb
