# steps of the release 1.1 ECO, run with the flow's own variables

.PHONY: do-r11-cones do-r11-eco
do-r11-cones:
	mkdir -p $(LOG_DIR)
	set -o pipefail; $(OPENROAD_CMD) $(PROJECT_DIR)/eco/1.1/cones.tcl 2>&1 | tee $(LOG_DIR)/5_5_cones.log

do-r11-eco:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(OPENROAD_CMD) $(PROJECT_DIR)/eco/1.1/functional_eco.tcl 2>&1 | tee $(LOG_DIR)/5_5_eco.log

.PHONY: do-r11-picture
do-r11-picture:
	DEF_FILE=$(RESULTS_DIR)/6_final.def PICTURE=$(R11_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl
