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

# clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it, and it sets its own
# distance between buffers, so the stock arguments are replaced. -no_gate_clones keeps each root
# mux whole, because the builder moved copies of the clk_tx mux to the leaves of its tree, where
# scan_clk reached each copy at another time.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -max_skew $(CTS_MAX_SKEW) -no_gate_clones
export PRE_CTS_TCL = $(abspath $(SYNTH_TOOLS_DIR))/cts_parts.tcl
