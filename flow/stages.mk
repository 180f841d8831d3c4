# views and checks of the stored stages, run with the flow's own variables

.PHONY: def-floorplan def-place
def-floorplan:
	ODB_FILE=$(RESULTS_DIR)/2_floorplan.odb DEF_FILE=$(RESULTS_DIR)/2_floorplan.def \
	  $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl
def-place:
	ODB_FILE=$(RESULTS_DIR)/3_place.odb DEF_FILE=$(RESULTS_DIR)/3_place.def \
	  $(OPENROAD_CMD) $(SCRIPTS_DIR)/write_def.tcl

.PHONY: report-place
report-place:
	REPORT_SDC=$(RESULTS_DIR)/3_place.sdc $(OPENROAD_CMD) $(FLOW_DIR)/report_place.tcl \
	  > $(REPORTS_DIR)/3_place_func.rpt 2>&1
	REPORT_SDC=$(FLOW_DIR)/../constraints/kiruna_drs_shift.sdc $(OPENROAD_CMD) $(FLOW_DIR)/report_place.tcl \
	  > $(REPORTS_DIR)/3_place_shift.rpt 2>&1

.PHONY: congestion-place
congestion-place:
	$(OPENROAD_CMD) $(FLOW_DIR)/congestion.tcl 2>&1 | tee $(LOG_DIR)/3_place_congestion.log

.PHONY: congestion-map
congestion-map:
	$(PYTHON_EXE) $(FLOW_DIR)/../scripts/congestion_map.py --guide $(RESULTS_DIR)/route.guide \
	  --def $(RESULTS_DIR)/2_floorplan.def --lef $(ADDITIONAL_LEFS) \
	  --adjustment $(ROUTE_LAYER_ADJUSTMENTS) --out $(REPORTS_DIR)/5_1_grt_congestion.png

.PHONY: check-global-place
check-global-place:
	$(OPENROAD_CMD) $(FLOW_DIR)/check_global_place.tcl 2>&1 | tee $(LOG_DIR)/3_3_check.log

.PHONY: check-floorplan
FLOORPLAN_DEF_CHECKED ?= $(RESULTS_DIR)/2_floorplan.def
PLACED_DEF_CHECKED ?= $(RESULTS_DIR)/3_place.def
check-floorplan:
	$(PYTHON_EXE) $(FLOW_DIR)/../scripts/check_floorplan.py \
	  --floorplan $(FLOORPLAN_DEF_CHECKED) --placed $(PLACED_DEF_CHECKED) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --utilization $(CORE_UTILIZATION_TARGET) --aspect $(CORE_ASPECT) \
	  --channel $(MACRO_CHANNEL) --west-gap $(MACRO_WEST_GAP) --east-gap $(MACRO_EAST_GAP) --grid $(MACRO_GRID) --east-corridor $(MACRO_EAST_CORRIDOR) --keepout $(MACRO_KEEPOUT) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

.PHONY: picture-place
picture-place:
	DEF_FILE=$(RESULTS_DIR)/3_place.def PICTURE=$(REPORTS_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl

.PHONY: report-cts report-grt report-route report-final
report-cts:
	REPORT_ODB=$(RESULTS_DIR)/4_cts.odb REPORT_SDC=$(CONSTRAINTS_SDC) REPORT_WIRES=placement \
	  $(OPENROAD_CMD) $(FLOW_DIR)/report_stage.tcl > $(REPORTS_DIR)/4_cts_func.rpt 2>&1
report-grt:
	REPORT_ODB=$(RESULTS_DIR)/5_1_grt.odb REPORT_SDC=$(CONSTRAINTS_SDC) REPORT_WIRES=global_route \
	  $(OPENROAD_CMD) $(FLOW_DIR)/report_stage.tcl > $(REPORTS_DIR)/5_1_grt_func.rpt 2>&1
report-route:
	REPORT_ODB=$(RESULTS_DIR)/5_3_fillcell.odb REPORT_SDC=$(CONSTRAINTS_SDC) REPORT_WIRES=extracted \
	  $(OPENROAD_CMD) $(FLOW_DIR)/report_stage.tcl > $(REPORTS_DIR)/5_route_func.rpt 2>&1
report-final:
	REPORT_ODB=$(RESULTS_DIR)/6_final.odb REPORT_SDC=$(CONSTRAINTS_SDC) REPORT_WIRES=extracted \
	  $(OPENROAD_CMD) $(FLOW_DIR)/report_stage.tcl > $(REPORTS_DIR)/6_final_func.rpt 2>&1
	REPORT_ODB=$(RESULTS_DIR)/6_final.odb REPORT_SDC=$(FLOW_DIR)/../constraints/kiruna_drs_shift.sdc \
	  REPORT_WIRES=extracted $(OPENROAD_CMD) $(FLOW_DIR)/report_stage.tcl > $(REPORTS_DIR)/6_final_shift.rpt 2>&1

.PHONY: do-5_4_eco
do-5_4_eco:
	set -o pipefail; $(OPENROAD_CMD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(LOG_DIR)/5_4_eco.log
	cp $(RESULTS_DIR)/5_4_eco.odb $(RESULTS_DIR)/5_route.odb

.PHONY: picture-final
picture-final:
	DEF_FILE=$(RESULTS_DIR)/6_final.def PICTURE=$(REPORTS_DIR)/6_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl
