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
	  --channel $(MACRO_CHANNEL) --keepout $(MACRO_KEEPOUT) \
	  --layers $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

.PHONY: picture-place
picture-place:
	DEF_FILE=$(RESULTS_DIR)/3_place.def PICTURE=$(REPORTS_DIR)/3_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl
