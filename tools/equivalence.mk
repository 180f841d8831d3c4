# equivalence of the placed netlist and the RTL, run with the flow's own variables
EQUIVALENCE_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/equivalence.sh
export EQUIVALENCE_THREADS ?= 2
export EQUIVALENCE_ODB ?= $(RESULTS_DIR)/3_place.odb
export EQUIVALENCE_BUDGET_S ?= 600

.PHONY: do-equivalence do-equivalence-fault
do-equivalence:
	bash $(EQUIVALENCE_SCRIPT) $(EQUIVALENCE_DIR)/placed

do-equivalence-fault:
	bash $(EQUIVALENCE_SCRIPT) $(EQUIVALENCE_DIR)/fault $(EQUIVALENCE_CASE)
