# place and route
export OPENROAD_EXE := $(shell command -v laypnr)

# synthesis
SYNTH_EXE ?= $(shell command -v gatesyn)
SYNTH_TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: do-1_2_netlist
do-1_2_netlist:
	mkdir -p $(RESULTS_DIR) $(REPORTS_DIR) $(LOG_DIR)
	rm -rf $(RESULTS_DIR)/1_2_stages
	set -o pipefail; $(SYNTH_EXE) $(SYNTH_TOOLS_DIR)synth.tcl 2>&1 | tee $(LOG_DIR)/1_2_yosys.log
	cp $(SDC_FILE) $(RESULTS_DIR)/1_2_yosys.sdc
