# steps of the release 1.2 stage, run with the flow's own variables

# clusters cover the logic within 150 um. points are planned on 10 um bins within 14 bins of the
# logic, and a last round adds clusters for the few cells that the bins' size and the clusters'
# centres leave over 150 um away. a cluster's cells lie within 20 um of its centre, less a
# margin of 2 um for legalization, and in the crowded channels of the east column within 30 um
# along the channel. no spare stands within 5 um of a wire of a port's net.
export SPARE_PREFIX ?= spare_
export SPARE_RADIUS ?= 150
export SPARE_PLAN_RADIUS ?= 140
export SPARE_BIN ?= 10
export SPARE_SPREAD ?= 20
export SPARE_SPREAD_MARGIN ?= 2
export SPARE_LONG_SPREADS ?= 30
export SPARE_FANOUT ?= 8
export SPARE_PORT_CLEARANCE ?= 5
export SPARE_LEGAL_MOVE ?= 25

.PHONY: do-r12-spares
do-r12-spares:
	mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	set -o pipefail; $(OPENROAD_CMD) $(PROJECT_DIR)/eco/1.2/spares.tcl 2>&1 | tee $(LOG_DIR)/5_5_spares.log

