# release 2.0: clock gating for power, a new implementation of release 1.1's function inside release
# 1.2's boundary
R20 := build/release-2.0
R20_SRC := $(R20)/src
R20_RTL = $(R20_SRC)/rtl/drs_pkg.sv $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(R20_SRC)/rtl/*.sv)))

# sources: those of release 1.1 with the patch of release/2.0. the bench stays release 1.1's.
INPUTS_r20_sources := $(RTL) $(sort $(wildcard tb/*.sv)) $(R11_PATCHES) release/2.0/rtl.patch
.PHONY: release-2.0-sources
release-2.0-sources: $(STAMPS)/r20_sources.done

$(STAMPS)/r20_sources.sum: $(STAMPS)/r11_sources.done
$(STAMPS)/r20_sources.done: $(STAMPS)/r20_sources.sum
	rm -rf $(R20_SRC)
	mkdir -p $(R20_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R20_SRC)/
	patch -s -p1 -d $(R20_SRC) < release/2.0/rtl.patch
	diff -r $(R11_SRC)/tb $(R20_SRC)/tb
	@touch $@

# the flow's steps on the release 2.0 folders, with its own settings
R20_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/release/2.0/stages.mk DESIGN_CONFIG=$(CURDIR)/release/2.0/config.mk \
  WORK_HOME=$(CURDIR)/$(R20)/flow RESULTS_DIR=$(CURDIR)/$(R20_RESULTS) REPORTS_DIR=$(CURDIR)/$(R20)/flow/reports \
  LOG_DIR=$(CURDIR)/$(R20)/flow/logs OBJECTS_DIR=$(CURDIR)/$(R20)/flow/objects
R20_RESULTS := $(R20)/flow/results
R20_CONFIG := flow/config.mk release/2.0/config.mk tools/flow.mk

# inputs of each stage
# the sources are generated, so synthesis follows the files that they are made from. the pins
# come from release 1.2's final layout.
INPUTS_r20_synth := $(RTL) $(R11_PATCHES) release/2.0/rtl.patch constraints/kiruna_drs.sdc tools/synth.tcl \
  $(R20_CONFIG)
INPUTS_r20_floorplan := $(R20_RESULTS)/1_2_yosys.v $(R20_RESULTS)/1_2_yosys.sdc $(R20_CONFIG) \
  release/2.0/floorplan.tcl release/2.0/pins.tcl $(R12_RESULTS)/6_final.def flow/scan_swap.tcl \
  flow/tracks.tcl flow/route_layers.tcl flow/macros.tcl release/2.0/macros.tcl flow/rows.tcl flow/pdn.tcl
INPUTS_r20_global_place := $(R20_RESULTS)/2_floorplan.odb $(R20_RESULTS)/2_floorplan.sdc $(R20_CONFIG) \
  flow/stages.mk release/2.0/stages.mk release/2.0/scan_stitch.tcl flow/scan_stitch.tcl flow/port_registers.tcl \
  flow/check_global_place.tcl constraints/kiruna_drs_shift.sdc
INPUTS_r20_place := $(R20_RESULTS)/3_3_place_gp.odb $(R20_CONFIG) flow/stages.mk release/2.0/stages.mk \
  flow/repair_place.tcl release/2.0/clock_gates.tcl release/2.0/gate_groups.tcl flow/report_place.tcl \
  release/2.0/gate_report.tcl
INPUTS_r20_cts := $(R20_RESULTS)/3_place.odb $(R20_RESULTS)/3_place.sdc $(R20_CONFIG) tools/cts_parts.tcl \
  flow/stages.mk release/2.0/stages.mk flow/post_cts.tcl flow/balance_clocks.tcl flow/clock_roots.tcl \
  flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs.sdc
INPUTS_r20_grt := $(R20_RESULTS)/4_cts.odb $(R20_RESULTS)/4_cts.sdc $(R20_CONFIG) flow/stages.mk release/2.0/stages.mk \
  flow/route_layers.tcl flow/global_route.tcl flow/macro_antennas.tcl flow/report_stage.tcl
INPUTS_r20_route := $(R20_RESULTS)/5_1_grt.odb $(R20_RESULTS)/5_1_grt.sdc $(R20_CONFIG) flow/stages.mk \
  flow/report_stage.tcl
INPUTS_r20_eco := $(R20_RESULTS)/5_3_fillcell.odb $(R20_RESULTS)/5_1_grt.sdc $(R20_CONFIG) flow/stages.mk \
  release/2.0/stages.mk flow/eco.tcl flow/clock_roots.tcl release/2.0/slew_repair.tcl constraints/kiruna_drs.sdc
INPUTS_r20_final := $(R20_RESULTS)/5_route.odb $(R20_RESULTS)/5_route.sdc $(R20_CONFIG) flow/stages.mk \
  release/2.0/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs_shift.sdc

.PHONY: release-2.0-synth release-2.0-floorplan release-2.0-place release-2.0-cts release-2.0-grt \
  release-2.0-route release-2.0-flow ci-flow-2.0
release-2.0-synth: $(STAMPS)/r20_synth.done
release-2.0-floorplan: $(STAMPS)/r20_floorplan.done
release-2.0-place: $(STAMPS)/r20_place.done
release-2.0-cts: $(STAMPS)/r20_cts.done
release-2.0-grt: $(STAMPS)/r20_grt.done
release-2.0-route: $(STAMPS)/r20_route.done
release-2.0-flow: $(STAMPS)/r20_final.done

$(STAMPS)/r20_synth.sum: $(STAMPS)/r20_sources.done
$(STAMPS)/r20_synth.done: $(STAMPS)/r20_synth.sum
	$(R20_FLOW) do-1_2_netlist do-1_synth
	@touch $@

$(STAMPS)/r20_floorplan.sum: $(STAMPS)/r20_synth.done $(STAMPS)/r12_final.done
$(STAMPS)/r20_floorplan.done: $(STAMPS)/r20_floorplan.sum
	$(R20_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc def-floorplan
	@touch $@

# synthesis through global placement, with the checks of every landing
$(STAMPS)/r20_global_place.sum: $(STAMPS)/r20_floorplan.done
$(STAMPS)/r20_global_place.done: $(STAMPS)/r20_global_place.sum
	$(R20_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp check-global-place def-global-place
	@touch $@

ci-flow-2.0: $(STAMPS)/r20_global_place.done

$(STAMPS)/r20_place.sum: $(STAMPS)/r20_global_place.done
$(STAMPS)/r20_place.done: $(STAMPS)/r20_place.sum
	$(R20_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc def-place report-place \
	  report-gates
	@touch $@

$(STAMPS)/r20_cts.sum: $(STAMPS)/r20_place.done
$(STAMPS)/r20_cts.done: $(STAMPS)/r20_cts.sum
	$(R20_FLOW) do-4_1_cts do-4_cts report-cts report-clock-trees
	@touch $@

$(STAMPS)/r20_grt.sum: $(STAMPS)/r20_cts.done
# the router writes a congestion report only where it finds overflow, so old ones are removed
# first. the detailed route starts only with no gcell over its adjusted capacity.
$(STAMPS)/r20_grt.done: $(STAMPS)/r20_grt.sum
	rm -f $(R20)/flow/reports/congestion*.rpt
	$(R20_FLOW) do-5_1_grt report-grt check-global-route
	@touch $@

$(STAMPS)/r20_route.sum: $(STAMPS)/r20_grt.done
$(STAMPS)/r20_route.done: $(STAMPS)/r20_route.sum
	$(R20_FLOW) do-5_2_route do-5_3_fillcell report-route
	@touch $@

# the last repairs run on the routed design as a stage of their own, and the slews are repaired
# once more on its extracted wires
$(STAMPS)/r20_eco.sum: $(STAMPS)/r20_route.done
$(STAMPS)/r20_eco.done: $(STAMPS)/r20_eco.sum
	$(R20_FLOW) do-5_4_eco do-5_5_slew do-5_route.sdc
	@touch $@

$(STAMPS)/r20_final.sum: $(STAMPS)/r20_eco.done
$(STAMPS)/r20_final.done: $(STAMPS)/r20_final.sum
	$(R20_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds report-final \
	  report-clock-trees-final
	@touch $@

# floorplan and scan check of the placed design, with every macro held to release 1.2's place and
# orientation. each copy spoiled by a case under tests/cases/boundary must fail it, also where the
# checks of release 1.0 pass.
R20_CASES := $(R20)/cases
.PHONY: release-2.0-floorplan-check release-2.0-floorplan-check-cases
release-2.0-floorplan-check: $(STAMPS)/r20_place.done
	$(R20_FLOW) check-floorplan-2.0

release-2.0-floorplan-check-cases: $(STAMPS)/r20_place.done
	@mkdir -p $(R20_CASES); failed=0; \
	for case in tests/cases/boundary/*.sed; do \
	  name=$(R20_CASES)/$$(basename $$case .sed); \
	  sed -E -f $$case $(R20_RESULTS)/3_place.def > $$name.def; \
	  if cmp -s $$name.def $(R20_RESULTS)/3_place.def; then echo "$$case: changes nothing"; failed=1; \
	  elif $(R20_FLOW) check-floorplan-2.0 PLACED_DEF_CHECKED=$(CURDIR)/$$name.def > $$name.log 2>&1; then \
	    echo "$$case: the check passed a spoiled layout"; failed=1; \
	  else echo "$$case: fails as it must"; grep '^FAIL' $$name.log; fi; \
	done; \
	[ $$failed -eq 0 ]

# the overflow check of the global route on its log spoiled by each sed case under
# tests/cases/global_route, and with each report there in place of the stage's own. each must fail.
.PHONY: release-2.0-global-route-check-cases
release-2.0-global-route-check-cases: $(STAMPS)/r20_grt.done
	@mkdir -p $(R20_CASES); failed=0; \
	for case in tests/cases/global_route/*.sed tests/cases/global_route/*.rpt; do \
	  name=$(R20_CASES)/$$(basename $$case); \
	  if [ $${case##*.} = sed ]; then \
	    sed -E -f $$case $(R20)/flow/logs/5_1_grt.log > $$name.log; \
	    if cmp -s $$name.log $(R20)/flow/logs/5_1_grt.log; then echo "$$case: changes nothing"; failed=1; continue; fi; \
	    settings="GLOBAL_ROUTE_LOG=$(CURDIR)/$$name.log"; \
	  else settings="GLOBAL_ROUTE_CONGESTION=$(CURDIR)/$$case"; fi; \
	  if $(R20_FLOW) check-global-route $$settings > $$name.out 2>&1; then \
	    echo "$$case: the check passed a spoiled input"; failed=1; \
	  else echo "$$case: fails as it must"; grep '^FAIL' $$name.out; fi; \
	done; \
	[ $$failed -eq 0 ]
