# checks of the release 1.2 layout, run with the flow's own variables and those of stages.mk

.PHONY: do-r12-global-route
do-r12-global-route:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(OPENROAD_CMD) $(PROJECT_DIR)/eco/1.2/global_route.tcl 2>&1 | tee $(LOG_DIR)/6_global_route.log

# the spare clusters against their mix, places, ties and reach
SPARES_DEF ?= $(RESULTS_DIR)/6_final.def
SPARES_DIR ?= $(REPORTS_DIR)
.PHONY: check-spares
check-spares:
	mkdir -p $(SPARES_DIR)
	set -o pipefail; $(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_spares.py --def $(SPARES_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --keepout $(MACRO_KEEPOUT) --channel $(MACRO_CHANNEL) \
	  --east-corridor $(MACRO_EAST_CORRIDOR) --radius $(SPARE_RADIUS) --spread $(SPARE_SPREAD) \
	  --long-spread $(SPARE_LONG_SPREADS) --prefix $(SPARE_PREFIX) --fanout $(SPARE_FANOUT) \
	  --csv $(SPARES_DIR)/spares.csv | tee $(SPARES_DIR)/spares.txt

# picture of the final layout with its routing
.PHONY: do-r12-picture
do-r12-picture:
	DEF_FILE=$(RESULTS_DIR)/6_final.def PICTURE=$(R12_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -threads $(NUM_CORES) -no_init -no_splash -exit $(FLOW_DIR)/picture.tcl
