BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/flow/stages.mk DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
  RESULTS_DIR=$(CURDIR)/$(RESULTS) REPORTS_DIR=$(CURDIR)/$(REPORTS) \
  LOG_DIR=$(CURDIR)/$(BUILD)/logs OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects

# inputs of each stage
RTL := $(sort $(wildcard rtl/*.sv))
INPUTS_synth := $(RTL) constraints/kiruna_drs.sdc tools/synth.tcl tools/flow.mk flow/config.mk
INPUTS_floorplan := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc flow/config.mk tools/flow.mk \
  flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl flow/route_layers.tcl flow/macros.tcl \
  flow/rows.tcl flow/pdn.tcl
INPUTS_global_place := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
  tools/flow.mk flow/stages.mk flow/scan_stitch.tcl flow/pins.tcl flow/port_registers.tcl \
  flow/check_global_place.tcl constraints/kiruna_drs_shift.sdc
INPUTS_place := $(RESULTS)/3_3_place_gp.odb flow/config.mk tools/flow.mk flow/stages.mk \
  flow/repair_place.tcl flow/report_place.tcl
INPUTS_cts := $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk tools/flow.mk \
  tools/cts_parts.tcl flow/stages.mk flow/post_cts.tcl flow/balance_clocks.tcl flow/clock_roots.tcl \
  flow/report_stage.tcl constraints/kiruna_drs.sdc
INPUTS_grt := $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc flow/config.mk tools/flow.mk flow/stages.mk \
  flow/route_layers.tcl flow/global_route.tcl flow/macro_antennas.tcl flow/report_stage.tcl
INPUTS_route := $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc flow/config.mk tools/flow.mk \
  flow/stages.mk flow/report_stage.tcl
INPUTS_eco := $(RESULTS)/5_3_fillcell.odb $(RESULTS)/5_1_grt.sdc flow/config.mk tools/flow.mk \
  flow/stages.mk flow/eco.tcl flow/clock_roots.tcl constraints/kiruna_drs.sdc
INPUTS_final := $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc flow/config.mk tools/flow.mk \
  flow/stages.mk flow/report_stage.tcl constraints/kiruna_drs_shift.sdc

.PHONY: all synth floorplan place cts grt route eco final ci-flow congestion congestion-map picture picture-final \
  check-floorplan clean FORCE
all: final

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
cts: $(STAMPS)/cts.done
grt: $(STAMPS)/grt.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
final: $(STAMPS)/final.done

# a stage is redone when the sum of its inputs changes. the sum file is only rewritten when it
# differs, so its date moves with the content alone. the new sum gets a name of its own in each
# make, because the checks of a landing run side by side and each make computes the sums again.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.$$$$ && \
	if cmp -s $@.$$$$ $@; then rm $@.$$$$; else mv $@.$$$$ $@; fi

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(FLOW) do-1_2_netlist do-1_synth
	@touch $@

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc def-floorplan
	@touch $@

# synthesis through global placement, with the checks of every landing
$(STAMPS)/global_place.sum: $(STAMPS)/floorplan.done
$(STAMPS)/global_place.done: $(STAMPS)/global_place.sum
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp check-global-place
	@touch $@

ci-flow: $(STAMPS)/global_place.done

$(STAMPS)/place.sum: $(STAMPS)/global_place.done
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc def-place report-place
	@touch $@

$(STAMPS)/cts.sum: $(STAMPS)/place.done
$(STAMPS)/cts.done: $(STAMPS)/cts.sum
	$(FLOW) do-4_1_cts do-4_cts report-cts
	@touch $@

$(STAMPS)/grt.sum: $(STAMPS)/cts.done
$(STAMPS)/grt.done: $(STAMPS)/grt.sum
	$(FLOW) do-5_1_grt report-grt
	@touch $@

$(STAMPS)/route.sum: $(STAMPS)/grt.done
$(STAMPS)/route.done: $(STAMPS)/route.sum
	$(FLOW) do-5_2_route do-5_3_fillcell report-route
	@touch $@

# the last repairs run on the routed design as a stage of their own
$(STAMPS)/eco.sum: $(STAMPS)/route.done
$(STAMPS)/eco.done: $(STAMPS)/eco.sum
	$(FLOW) do-5_4_eco do-5_route.sdc
	@touch $@

$(STAMPS)/final.sum: $(STAMPS)/eco.done
$(STAMPS)/final.done: $(STAMPS)/final.sum
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds report-final
	@touch $@

picture-final: $(STAMPS)/final.done
	$(FLOW) picture-final
	@echo $(REPORTS)/6_final.png

congestion: $(STAMPS)/place.done
	$(FLOW) congestion-place

# demand of the global route against its adjusted capacity, drawn from the route guides
congestion-map: $(STAMPS)/grt.done
	$(FLOW) congestion-map
	@echo $(REPORTS)/5_1_grt_congestion.png

picture: $(STAMPS)/place.done
	$(FLOW) picture-place
	@echo $(REPORTS)/3_place.png

# the placed design must pass, and each copy spoiled by a case under tests/cases must fail.
check-floorplan: $(STAMPS)/place.done
	$(FLOW) check-floorplan
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/*.sed; do \
	  name=$(BUILD)/cases/$$(basename $$case .sed); \
	  sed -E -f $$case $(RESULTS)/3_place.def > $$name.def; \
	  if cmp -s $$name.def $(RESULTS)/3_place.def; then echo "$$case: changes nothing"; exit 1; fi; \
	  if $(FLOW) check-floorplan PLACED_DEF_CHECKED=$(CURDIR)/$$name.def > $$name.log 2>&1; then \
	    echo "$$case: the check passed a spoiled layout"; exit 1; \
	  fi; \
	  echo "$$case: fails as it must"; grep '^FAIL' $$name.log; \
	done

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/cases $(STAMPS)

# the project's own sign-off scripts, for what the sign-off command does not measure. each
# prints PASS or FAIL with its figure, and each case under tests/cases/signoff_scripts must fail.
SIGNOFF_SCRIPTS := scan-shift four-state clock-tree hold-share utilization topmetal2 clock-slew
CHECKS := build/checks
CHECKS_FLOW = $(FLOW) -f $(CURDIR)/scripts/checks.mk NUM_CORES=4
CHECKED_DEF ?= $(RESULTS)/6_final.def
CHECKED_GDS ?= $(RESULTS)/6_final.gds

.PHONY: signoff-scripts signoff-scripts-cases
signoff-scripts:
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(CHECKS_FLOW) CHECKS_DIR=$(CURDIR)/$(CHECKS) CHECKED_DEF=$(abspath $(CHECKED_DEF)) \
	    CHECKED_GDS=$(abspath $(CHECKED_GDS)) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff scripts:$$failed"; exit 1; fi; \
	echo "PASS signoff scripts: all $(words $(SIGNOFF_SCRIPTS))"

# $(call spoiled,CASE,ORIGINAL,COPY) applies a sed case and fails when it changes nothing
CASES := tests/cases/signoff_scripts
spoiled = sed -E -f $(CASES)/$(1) $(2) > $(3) && ! cmp -s $(2) $(3)

# $(call must_fail,CASE,CHECK,SETTINGS) runs a check on the spoiled input and counts a pass
must_fail = if $(CHECKS_FLOW) CHECKS_DIR=$(CURDIR)/$(CHECKS)/cases/$(1) $(3) check-$(2) \
  > $(CHECKS)/cases/$(1).log 2>&1; then echo "$(1): the check passed a spoiled input"; failed=1; \
  else echo "$(1): fails as it must"; grep -h '^FAIL' $(CHECKS)/cases/$(1).log; fi

signoff-scripts-cases:
	@rm -rf $(CHECKS)/cases; mkdir -p $(CHECKS)/cases/rtl; failed=0; \
	for file in rtl/*.sv; do sed -E -f $(CASES)/four_state_bvalid_without_reset.sed $$file \
	  > $(CHECKS)/cases/rtl/$$(basename $$file); done; \
	if diff -rq rtl $(CHECKS)/cases/rtl > /dev/null; then \
	  echo "four_state_bvalid_without_reset: changes nothing"; failed=1; \
	else $(call must_fail,four_state_bvalid_without_reset,four-state,CHECKED_RTL=$(CURDIR)/$(CHECKS)/cases/rtl); fi; \
	for case in scan_shift_open_scan_enable:scan-shift clock_tree_weak_buffers:clock-tree \
	    hold_share_delay_cells:hold-share utilization_extra_row:utilization; do \
	  name=$${case%%:*}; copy=$(CHECKS)/cases/$$name.def; \
	  if ! $(call spoiled,$$name.sed,$(CHECKED_DEF),$$copy); then echo "$$name: changes nothing"; failed=1; \
	  else $(call must_fail,$$name,$${case#*:},CHECKED_DEF=$(CURDIR)/$$copy \
	    CHECKED_STAGE_DEF=$(abspath $(CHECKED_DEF))); fi; \
	done; \
	$(call must_fail,topmetal2_strap,topmetal2,CHECKED_GDS=$(CURDIR)/$(CASES)/topmetal2_strap.txt); \
	$(call must_fail,clock_slew_limit,clock-slew,CHECKED_DEF=$(abspath $(CHECKED_DEF)) \
	  CHECKED_EXTRA_SDC=$(CURDIR)/$(CASES)/clock_slew_limit.sdc); \
	[ $$failed -eq 0 ]

# equivalence of the placed netlist and the RTL
# the fault mode runs the same check on a netlist with one gate changed, and must end in an error.
EQUIVALENCE := $(FLOW) -f $(CURDIR)/tools/equivalence.mk EQUIVALENCE_DIR=$(CURDIR)/build/equivalence

.PHONY: equivalence equivalence-fault
equivalence: $(STAMPS)/place.done
	$(EQUIVALENCE) do-equivalence

equivalence-fault: $(STAMPS)/place.done
	$(EQUIVALENCE) do-equivalence-fault \
	  EQUIVALENCE_CASE=$(CURDIR)/tests/cases/equivalence/crc_and_to_or.sed

# hand-off to chip integration
include eco/1.1/release.mk
include eco/1.2/release.mk
include release/2.0/release.mk
include release/2.0/spares.mk
include release/2.0/checks.mk
include release/2.0.1/release.mk
include release/2.0.1/order_proof.mk
include release/2.1/release.mk
include long/1.0/sources.mk
include release/2.2/sources.mk
include release/2.3/sources.mk
include release/2.3/bench.mk
include release/2.2/bench.mk
include release/2.2/release.mk
include release/2.3/release.mk
include release/2.0.2/release.mk
include release/2.0.2/spef_check.mk
include release/2.1/checks.mk
include release/2.1/timing.mk
include flow/handoff.mk
include flow/pictures.mk
include release/2.0.2/handoff.mk
include release/2.1/handoff.mk
include release/2.2/checks.mk
include release/2.2/timing.mk
include release/2.2/handoff.mk
include release/2.3/checks.mk
include release/2.3/timing.mk
include release/2.3/handoff.mk
include long/1.0/bench.mk
include release/2.0/handoff.mk
include eco/1.2/handoff.mk
include long/1.0/release.mk
include long/1.1/release.mk
include long/1.2/release.mk
include long/1.0/checks.mk
include long/1.0/timing.mk
include long/1.0/handoff.mk
include long/1.1/checks.mk
include long/1.1/timing.mk
include long/1.1/handoff.mk
include long/1.2/checks.mk
include long/1.2/timing.mk
include long/1.2/handoff.mk

.PHONY: handoff handoff-1.0
handoff: $(HANDOFF_FILES) $(HANDOFF)/SHA256SUMS $(HANDOFF_CHECKS)
	@cat $(HANDOFF_CHECKS)
	@echo "PASS hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

handoff-1.0:
	$(MAKE) --no-print-directory handoff HANDOFF=build/handoff-1.0 HANDOFF_WORK=build/handoff_work-1.0 \
	  HANDOFF_SOURCE=$(RESULTS) HANDOFF_EXTRACTION=flow HANDOFF_GDS=copied HANDOFF_DIGESTS=

# releases
# release 1.1 is built by the ECO of eco/1.1 on the final layout of release 1.0, which this flow
# builds from its unchanged sources, and release 1.2 by the spare-cell stage of eco/1.2 on the
# final layout of release 1.1. release 2.0 is a flow of its own from release 1.1's sources with the
# patch of release/2.0, inside release 1.2's boundary. the targets that end in -1.0, -1.1 and -1.2
# sign off those releases alone.
SIGNOFF_CONFIG := signoff/kiruna_drs.toml
SIGNOFF_CONFIG_2_2 := signoff/2.2/kiruna_drs.toml
SIGNOFF_CONFIG_2_1 := signoff/2.1/kiruna_drs.toml
SIGNOFF_CONFIG_1_2 := signoff/1.2/kiruna_drs.toml
SIGNOFF_CONFIG_1_1 := signoff/1.1/kiruna_drs.toml
SIGNOFF_CONFIG_1_0 := signoff/1.0/kiruna_drs.toml
SIGNOFF_CONFIG_LONG_1_2 := signoff/kiruna_drs_long.toml
SIGNOFF_CONFIG_LONG_1_1 := signoff/long-1.1/kiruna_drs_long.toml
SIGNOFF_CONFIG_LONG_1_0 := signoff/long-1.0/kiruna_drs_long.toml

# delivered blocks in CI
# each is built through detailed placement, about 13 s a block, because the floorplan check fails
# on a globally placed design, whose cells are not yet legalized clear of the keep-outs and corridors
DELIVERED := kiruna_drs kiruna_drs_long
CI_CASES := $(sort $(wildcard tests/cases/delivered/*.sed)) $(addprefix tests/cases/,cell_in_corridor.sed \
  macro_turned_r90.sed scan_flop_unchained.sed scan_gate_open_input.sed scan_gate_without_enable.sed)
CI_STAGE_kiruna_drs := r23_place
CI_FLOW_kiruna_drs = $(R23_FLOW)
CI_RESULTS_kiruna_drs = $(R23_RESULTS)
CI_FLOORPLAN_kiruna_drs := check-floorplan-2.0
CI_CASES_kiruna_drs := $(CI_CASES) tests/cases/boundary/macro_moved_one_site.sed
CI_STAGE_kiruna_drs_long := long12_place
CI_FLOW_kiruna_drs_long = $(LONG12_FLOW)
CI_RESULTS_kiruna_drs_long = $(LONG12_RESULTS)
CI_FLOORPLAN_kiruna_drs_long := check-floorplan-long-1.0
CI_CASES_kiruna_drs_long := $(CI_CASES) $(sort $(wildcard tests/cases/long_floorplan/*.sed))

# checks of every landing. the sources are made first, and the steps then run side by side,
# TEST_JOBS at a time, the longest first, each in a make of its own with its log, result and time in
# build/test. test-layouts makes every stage that the layout steps read, once, before they start. a
# step keeps its own thread count (the flow 8, the simulator 2 to 4, each proof 1 to 3), and
# TEST_JOBS follows the machine's CPUs.
TEST := build/test
TEST_JOBS ?= $(shell jobs=$$(( $$(nproc) / 2 )); [ $$jobs -lt 1 ] && jobs=1; [ $$jobs -gt 6 ] && jobs=6; echo $$jobs)
TEST_STAGES := $(STAMPS)/place.done $(STAMPS)/r12_final.done $(STAMPS)/r20_place.done \
  $(foreach block,$(DELIVERED),$(STAMPS)/$(CI_STAGE_$(block)).done)
TEST_LAYOUT_STEPS := check-floorplan check-floorplan-1.2 check-floorplan-2.0 equivalence equivalence-1.2 \
  equivalence-2.0-placed test-equivalence-fault test-early check-netlist-2.1-case test-early-long-1.2 \
  $(foreach block,$(DELIVERED),test-equivalence-$(block) test-floorplan-$(block))
TEST_STEPS := test-layouts test-proofs-1.0 test-function test-order-1.1 test-order-2.0 test-reset-start \
  test-predictor-1.1 test-gating-fault test-reset-proofs test-proofs-2.3 test-function-1.0 test-function-long-1.2 \
  test-rtl-long-1.2 $(TEST_LAYOUT_STEPS)

.PHONY: test signoff signoff-long-1.2 signoff-2.2 signoff-long-1.1 signoff-2.1 signoff-long-1.0 signoff-2.0.2 signoff-1.2 signoff-1.1 signoff-1.0 $(TEST_STEPS)
test:
	@rm -rf $(TEST); mkdir -p $(TEST)
	@$(MAKE) --no-print-directory release-1.1-sources release-2.0-sources release-2.0.1-sources \
	  release-2.2-sources release-2.3-sources release-2.3-bench long-1.2-sources long-1.2-bench
	@$(MAKE) --no-print-directory -j$(TEST_JOBS) --output-sync=target $(TEST_STEPS:%=$(TEST)/%.result)
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	  if grep -qs "^step $$step passed" $(TEST)/$$step.result; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "step $$step failed"; fi; \
	done; \
	for step in $(TEST_STEPS); do cat $(TEST)/$$step.result 2>/dev/null; done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# $(call test_step,STEP) runs a step in a make of its own. the make is named through a variable, so
# that it takes none of the calling make's job slots and its output is printed whole at the end.
test_make := env MAKEFLAGS= $(MAKE) --no-print-directory
test_step = start=$$(date +%s); \
  if $(test_make) $(1) > $(TEST)/$(1).log 2>&1; then result=passed; else result=failed; fi; \
  cat $(TEST)/$(1).log; echo "step $(1) $$result in $$(( $$(date +%s) - start )) s" | tee $(TEST)/$(1).result

# the layout steps read the stages that test-layouts made, and do not start without them
$(TEST)/%.result:
	@mkdir -p $(TEST)
	@$(call test_step,$*)

$(TEST_LAYOUT_STEPS:%=$(TEST)/%.result): $(TEST)/test-layouts.result
	@if grep -qs '^step test-layouts passed' $<; then $(call test_step,$(basename $(notdir $@))); \
	else echo "step $(basename $(notdir $@)) failed: no layouts" | tee $@; fi

test-layouts: $(TEST_STAGES)

# the verification of releases 1.1 and 2.0 in steps that can run side by side
test-predictor-1.1: release-1.1-sources
	@$(MAKE) --no-print-directory predictor-model PREDICTOR_DESIGN=designs/kiruna_drs-1.1.json \
	  PREDICTOR_BENCH=$(R11_SRC)/tb VERIFICATION_DIR=$(R11)/verification

test-proofs-1.0:
	@$(MAKE) --no-print-directory proofs

test-order-1.1:
	@status=0; \
	$(MAKE) --no-print-directory order-proof-rule || status=1; \
	$(MAKE) --no-print-directory order-proof-fault || status=1; \
	exit $$status

# a landing proves the link rule alone on each scheduler, since the start order takes minutes
test-order-2.0:
	@status=0; \
	$(MAKE) --no-print-directory order-proof-2.0 ORDER_TASKS=rule || status=1; \
	$(MAKE) --no-print-directory order-proof-2.0-fault || status=1; \
	exit $$status

test-gating-fault: gating-proofs-fault

test-reset-proofs: release-2.0-sources
	@status=0; \
	$(MAKE) --no-print-directory reset-proofs || status=1; \
	$(MAKE) --no-print-directory reset-proofs-fault || status=1; \
	exit $$status

test-reset-start: release-2.0-sources
	@status=0; \
	$(MAKE) --no-print-directory reset-start-rtl || status=1; \
	$(MAKE) --no-print-directory reset-start-fault || status=1; \
	exit $$status

test-function: release-2.3-sources release-2.3-bench
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# the derivative's bench on its own RTL, its RTL at 512 rows against release 2.0's, and its flow
# through global placement with the early sign-off run
test-function-long-1.2: long-1.2-sources long-1.2-bench
	signoff run $(SIGNOFF_CONFIG_LONG_1_2) --only lock,design,bench --out build/signoff/ci_function_long

test-rtl-long-1.2:
	@status=0; \
	$(MAKE) --no-print-directory long-1.2-rtl-equivalence || status=1; \
	$(MAKE) --no-print-directory long-1.2-rtl-equivalence-fault || status=1; \
	exit $$status

test-early-long-1.2: $(STAMPS)/long12_global_place.done
	signoff run $(SIGNOFF_CONFIG_LONG_1_2) --early $(LONG12_RESULTS)/3_3_place_gp.def --out build/signoff/ci_early_long

# the proofs of release 2.3's receive start and pause and of its gated units' resets, with their
# spoiled copies
test-proofs-2.3: release-2.3-sources
	@status=0; \
	$(MAKE) --no-print-directory rx-start-proof-2.3 rx-start-proof-2.3-fault || status=1; \
	$(MAKE) --no-print-directory rx-pause-proof-2.3 rx-pause-proof-2.3-fault RX_PAUSE_BOUNDS_2_3=coarse || status=1; \
	$(MAKE) --no-print-directory reset-proofs-2.2 reset-proofs-2.2-fault || status=1; \
	exit $$status

# equivalence and floorplan of the delivered blocks
# a case must change the placed design and make the check fail with the text of its first line
$(foreach block,$(DELIVERED),$(eval test-equivalence-$(block) test-floorplan-$(block): $(STAMPS)/$(CI_STAGE_$(block)).done))

$(DELIVERED:%=test-equivalence-%): test-equivalence-%:
	$(CI_FLOW_$*) -f $(CURDIR)/tools/equivalence.mk EQUIVALENCE_DIR=$(CURDIR)/build/equivalence/$* \
	  EQUIVALENCE_ODB=$(CURDIR)/$(CI_RESULTS_$*)/3_place.odb do-equivalence

$(DELIVERED:%=test-floorplan-%): test-floorplan-%:
	$(CI_FLOW_$*) $(CI_FLOORPLAN_$*) PLACED_DEF_CHECKED=$(CURDIR)/$(CI_RESULTS_$*)/3_place.def
	@rm -rf $(TEST)/cases/$*; mkdir -p $(TEST)/cases/$*; failed=0; \
	[ -n "$(CI_CASES_$*)" ] || { echo "$*: no cases"; failed=1; }; \
	for case in $(CI_CASES_$*); do \
	  name=$(TEST)/cases/$*/$$(basename $$case .sed); \
	  expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  sed -E -f $$case $(CI_RESULTS_$*)/3_place.def > $$name.def; \
	  if [ -z "$$expected" ]; then echo "$$case: its first line names no failure"; failed=1; \
	  elif cmp -s $$name.def $(CI_RESULTS_$*)/3_place.def; then echo "$$case: changes nothing"; failed=1; \
	  elif $(CI_FLOW_$*) $(CI_FLOORPLAN_$*) PLACED_DEF_CHECKED=$(CURDIR)/$$name.def > $$name.log 2>&1; then \
	    echo "$$case: the check passed a spoiled layout"; failed=1; \
	  elif grep '^FAIL' $$name.log | grep -qF -- "$$expected"; then \
	    echo "$$case: fails as it must"; grep '^FAIL' $$name.log; \
	  else echo "$$case: fails, but not with '$$expected'"; grep '^FAIL' $$name.log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# release 1.0's bench on its own RTL
test-function-1.0:
	signoff run $(SIGNOFF_CONFIG_1_0) --only lock,design,bench --out build/signoff/ci_function_1.0

# the spoiled netlist must be found unequal, not merely fail to run
test-equivalence-fault:
	@if $(MAKE) --no-print-directory equivalence-fault; then echo "a spoiled netlist passed"; exit 1; fi
	grep -q NOT-EQUIVALENT build/equivalence/fault/report.json

test-early: $(STAMPS)/place.done $(STAMPS)/r12_final.done $(STAMPS)/r20_global_place.done \
    $(STAMPS)/r23_global_place.done
	signoff run $(SIGNOFF_CONFIG_1_0) --early $(RESULTS)/3_place.def --out build/signoff/ci_early
	signoff run $(SIGNOFF_CONFIG_1_2) --early $(R12_RESULTS)/6_final.def --out build/signoff/ci_early_1.2
	signoff run $(SIGNOFF_CONFIG_2_0_2) --early $(R20_RESULTS)/3_3_place_gp.def --out build/signoff/ci_early_2.0
	signoff run $(SIGNOFF_CONFIG) --early $(R23_RESULTS)/3_3_place_gp.def --out build/signoff/ci_early_2.3

# the whole flow, the sign-off command, the project's own sign-off scripts and the verification of
# the delivered blocks, release 2.3 and kiruna_drs_long 1.2, with the hand-off of each and its
# checks. the targets that end in a release sign off that release alone. the hand-off sessions of
# make signoff may take every CPU, since nothing else runs beside them.
SIGNOFF_CPUS := 0-$(shell echo $$(( $$(nproc) - 1 )))
signoff: $(STAMPS)/r23_release.done release-2.3-sources release-2.3-bench
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) || status=1; \
	$(MAKE) --no-print-directory macro-power-2.3 macro-power-case || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-2.3 || status=1; \
	$(MAKE) --no-print-directory check-spares-2.3 check-spares-2.3-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-2.3-final || status=1; \
	$(MAKE) --no-print-directory check-layout-2.3 check-layout-2.3-case || status=1; \
	$(MAKE) --no-print-directory verification-2.3 || status=1; \
	$(MAKE) --no-print-directory power-report-2.3 || status=1; \
	$(MAKE) --no-print-directory -j4 handoff handoff-cases HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory -j6 handoff-spef-check HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory handoff-spef-check-cases HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory correlation-2.3 correlation-2.3-cases || status=1; \
	$(MAKE) --no-print-directory signoff-long-1.2 || status=1; \
	exit $$status

# kiruna_drs_long 1.2, the derivative on release 2.3's RTL
signoff-long-1.2: $(STAMPS)/long12_release.done long-1.2-sources long-1.2-bench
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_LONG_1_2) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-long-1.2 signoff-scripts-long-1.2-case || status=1; \
	$(MAKE) --no-print-directory check-spares-long-1.2 check-spares-long-1.2-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-long-1.2-final check-floorplan-long-1.2-cases || status=1; \
	$(MAKE) --no-print-directory check-layout-long-1.2 check-layout-long-1.2-case || status=1; \
	$(MAKE) --no-print-directory verification-long-1.2 || status=1; \
	$(MAKE) --no-print-directory power-report-long-1.2 || status=1; \
	$(MAKE) --no-print-directory handoff-long-1.2 HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory handoff-spef-check-long-1.2 HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory correlation-long-1.2 correlation-long-1.2-cases || status=1; \
	exit $$status

# release 2.2, the receive start, readout room and uplink enable mended, laid out anew
R22_SPEF_CHECK = SPEF_CHECK=$(R22)/spef_check SPEF_CHECK_SPOILED=$(R22)/spef_check_cases \
  SPEF_CHECK_HANDOFF=$(HANDOFF_2_2) SIGNOFF_PARASITICS=build/signoff/kiruna_drs-2.2/parasitics
signoff-2.2: $(STAMPS)/r22_release.done release-2.2-sources release-2.2-bench
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_2_2) || status=1; \
	$(MAKE) --no-print-directory macro-power-2.2 || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-2.2 || status=1; \
	$(MAKE) --no-print-directory check-spares-2.2 check-spares-2.2-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-2.2-final || status=1; \
	$(MAKE) --no-print-directory check-layout-2.2 check-layout-2.2-case || status=1; \
	$(MAKE) --no-print-directory verification-2.2 || status=1; \
	$(MAKE) --no-print-directory power-report-2.2 || status=1; \
	$(MAKE) --no-print-directory -j4 handoff handoff-cases $(R22_HANDOFF) HANDOFF_DIGESTS=$(R22_HANDOFF_DIGESTS) \
	  HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory -j6 handoff-spef-check $(R22_SPEF_CHECK) HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory handoff-spef-check-cases $(R22_SPEF_CHECK) HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory correlation-2.2 correlation-2.2-cases || status=1; \
	exit $$status

# kiruna_drs_long 1.1, the derivative on release 2.2's RTL
signoff-long-1.1: $(STAMPS)/long11_release.done long-1.1-sources long-1.1-bench
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_LONG_1_1) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-long-1.1 signoff-scripts-long-1.1-case || status=1; \
	$(MAKE) --no-print-directory check-spares-long-1.1 check-spares-long-1.1-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-long-1.1-final check-floorplan-long-1.1-cases || status=1; \
	$(MAKE) --no-print-directory check-layout-long-1.1 check-layout-long-1.1-case || status=1; \
	$(MAKE) --no-print-directory verification-long-1.1 || status=1; \
	$(MAKE) --no-print-directory power-report-long-1.1 || status=1; \
	$(MAKE) --no-print-directory handoff-long-1.1 HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory handoff-spef-check-long-1.1 HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory correlation-long-1.1 correlation-long-1.1-cases || status=1; \
	exit $$status

# release 2.1, release 2.0's netlist laid out on the flow that times as sign-off does
R21_SPEF_CHECK = SPEF_CHECK=$(R21)/spef_check SPEF_CHECK_SPOILED=$(R21)/spef_check_cases \
  SPEF_CHECK_HANDOFF=$(HANDOFF_2_1) SIGNOFF_PARASITICS=build/signoff/kiruna_drs-2.1/parasitics
signoff-2.1: $(STAMPS)/r21_release.done release-2.0.1-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_2_1) || status=1; \
	$(MAKE) --no-print-directory macro-power-2.1 || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-2.1 || status=1; \
	$(MAKE) --no-print-directory check-spares-2.1 check-spares-2.1-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-2.1-final || status=1; \
	$(MAKE) --no-print-directory check-layout-2.1 check-layout-2.1-case || status=1; \
	$(MAKE) --no-print-directory verification-2.1 || status=1; \
	$(MAKE) --no-print-directory reset-proofs reset-proofs-fault || status=1; \
	$(MAKE) --no-print-directory order-proof-2.0 order-proof-2.0-fault || status=1; \
	$(MAKE) --no-print-directory power-report-2.1 || status=1; \
	$(MAKE) --no-print-directory -j4 handoff handoff-cases $(R21_HANDOFF) HANDOFF_DIGESTS=$(R21_HANDOFF_DIGESTS) \
	  HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory -j6 handoff-spef-check $(R21_SPEF_CHECK) HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory handoff-spef-check-cases $(R21_SPEF_CHECK) HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory correlation-2.1 correlation-2.1-cases || status=1; \
	exit $$status

# kiruna_drs_long 1.0, the derivative with a latency buffer of 1,024 rows
signoff-long-1.0: $(STAMPS)/long10_release.done long-1.0-sources long-1.0-bench
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_LONG_1_0) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-long-1.0 signoff-scripts-long-1.0-case || status=1; \
	$(MAKE) --no-print-directory check-spares-long-1.0 check-spares-long-1.0-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-long-1.0-final check-floorplan-long-1.0-cases || status=1; \
	$(MAKE) --no-print-directory check-layout-long-1.0 check-layout-long-1.0-case || status=1; \
	$(MAKE) --no-print-directory verification-long-1.0 || status=1; \
	$(MAKE) --no-print-directory power-report-long-1.0 || status=1; \
	$(MAKE) --no-print-directory handoff-long-1.0 HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory handoff-spef-check-long-1.0 HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory correlation-long-1.0 correlation-long-1.0-cases || status=1; \
	exit $$status

# release 2.0.2, release 2.0's layout handed off on the kit's parasitics
SIGNOFF_CONFIG_2_0_2 := signoff/2.0.2/kiruna_drs.toml
R202_SPEF_CHECK = SPEF_CHECK=$(R202)/spef_check SPEF_CHECK_SPOILED=$(R202)/spef_check_cases \
  SPEF_CHECK_HANDOFF=$(HANDOFF_2_0_2) SIGNOFF_PARASITICS=build/signoff/kiruna_drs-2.0.2/parasitics
signoff-2.0.2: $(STAMPS)/r20_release.done release-2.0.1-sources
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_2_0_2) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-2.0 || status=1; \
	$(MAKE) --no-print-directory check-spares-2.0 check-spares-2.0-cases || status=1; \
	$(MAKE) --no-print-directory check-floorplan-2.0-final || status=1; \
	$(MAKE) --no-print-directory verification-2.0 || status=1; \
	$(MAKE) --no-print-directory reset-proofs reset-proofs-fault || status=1; \
	$(MAKE) --no-print-directory order-proof-2.0 order-proof-2.0-fault || status=1; \
	$(MAKE) --no-print-directory check-layout-2.0.1 check-layout-2.0.1-case || status=1; \
	$(MAKE) --no-print-directory power-report-2.0 power-report-case || status=1; \
	$(MAKE) --no-print-directory -j4 handoff handoff-cases $(R202_HANDOFF) HANDOFF_DIGESTS=$(R202_HANDOFF_DIGESTS) \
	  HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory -j6 handoff-spef-check $(R202_SPEF_CHECK) HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	$(MAKE) --no-print-directory handoff-spef-check-cases $(R202_SPEF_CHECK) HANDOFF_CPUS=$(SIGNOFF_CPUS) || status=1; \
	exit $$status

signoff-1.2: $(STAMPS)/r12_final.done
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_1_2) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-1.2 || status=1; \
	$(MAKE) --no-print-directory check-spares-1.2 check-spares-1.2-cases || status=1; \
	$(MAKE) --no-print-directory verification-1.1 || status=1; \
	exit $$status

signoff-1.1: $(STAMPS)/r11_final.done
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_1_1) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts-1.1 || status=1; \
	$(MAKE) --no-print-directory verification-1.1 || status=1; \
	exit $$status

signoff-1.0: $(STAMPS)/final.done
	@status=0; \
	signoff run $(SIGNOFF_CONFIG_1_0) || status=1; \
	$(MAKE) --no-print-directory signoff-scripts || status=1; \
	$(MAKE) --no-print-directory verification || status=1; \
	exit $$status

# power of a release's sign-off run by unit, register group and clock tree
include scripts/power_report.mk
include scripts/macro_power.mk

.PHONY: power-report-1.2 power-report-2.0 power-report-case
power-report-1.2:
	@$(MAKE) --no-print-directory power-report POWER_SIGNOFF_DIR=build/signoff/kiruna_drs-1.2 \
	  POWER_NETLIST=$(R12_RESULTS)/6_final.v POWER_OUT=build/power/1.2

power-report-2.0:
	@$(MAKE) --no-print-directory power-report POWER_SIGNOFF_DIR=build/signoff/kiruna_drs-2.0.2 \
	  POWER_NETLIST=$(R20)/release/results/6_final.v POWER_OUT=build/power/2.0

# release 2.0's netlist with a clock leaf net left without its driver must stop the report
power-report-case:
	@mkdir -p build/power/cases; case=tests/cases/power/undriven_clock_net.sed; \
	expected=$$(sed -n '1s/^# fails with: //p' $$case); copy=build/power/cases/undriven_clock_net.v; \
	sed -E -f $$case $(R20_RELEASE_RESULTS)/6_final.v > $$copy; \
	if cmp -s $$copy $(R20_RELEASE_RESULTS)/6_final.v; then echo "undriven_clock_net: changes nothing"; exit 1; fi; \
	if $(MAKE) --no-print-directory power-report POWER_SIGNOFF_DIR=build/signoff/kiruna_drs-2.0.2 \
	    POWER_NETLIST=$$copy POWER_OUT=build/power/cases/out > build/power/cases/undriven_clock_net.log 2>&1; then \
	  echo "undriven_clock_net: the report passed a spoiled netlist"; exit 1; fi; \
	grep -q "$$expected" build/power/cases/undriven_clock_net.log || { echo "undriven_clock_net: fails, but not with '$$expected'"; exit 1; }; \
	echo "undriven_clock_net: fails as it must"

# verification beyond the sign-off bench: the predictor against its model and the mutant proofs
include tests/proofs.mk
include tests/reset_start.mk
include tests/counts.mk
include tests/gating/gating.mk
include tests/reset_proofs/reset_proofs.mk
gating-proofs gating-proofs-fault: release-2.0-sources
include tests/mutants_2_0.mk
proofs-2.0 proofs-2.0-fault proof-mutant-90-2.0 proof-mutant-110-2.0 proof-mutant-90-2.0-fault proof-mutant-110-2.0-fault: release-2.0-sources
include eco/1.1/backlog.mk
include eco/1.1/order_proof.mk
include release/2.2/verification.mk
include long/1.1/verification.mk
include release/2.3/verification.mk
include long/1.2/verification.mk
