# kiruna_drs_long 1.0: release 2.1 with a latency buffer of 1,024 rows, synthesized from its own
# sources and laid out by release 2.1's flow on an outline of its own
LONG10 := build/long-1.0
LONG10_RESULTS := $(LONG10)/flow/results
LONG10_REPORTS := $(LONG10)/flow/reports
LONG10_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/tools/release_2_1.mk -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/release/2.0/stages.mk \
  -f $(CURDIR)/release/2.1/stages.mk -f $(CURDIR)/long/1.0/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/long/1.0/config.mk \
  WORK_HOME=$(CURDIR)/$(LONG10)/flow RESULTS_DIR=$(CURDIR)/$(LONG10_RESULTS) REPORTS_DIR=$(CURDIR)/$(LONG10_REPORTS) \
  LOG_DIR=$(CURDIR)/$(LONG10)/flow/logs OBJECTS_DIR=$(CURDIR)/$(LONG10)/flow/objects
LONG10_CONFIG := flow/config.mk long/1.0/config.mk tools/flow.mk tools/release_2_1.mk release/2.1/rc.tcl \
  release/2.1/wire_rc.tcl

# inputs of each stage
# the sources are generated, so synthesis follows the files that they are made from. the pins
# come from release 1.2's final layout, whose pins release 2.1 keeps.
INPUTS_long10_synth := $(RTL) $(R11_PATCHES) release/2.0/rtl.patch long/1.0/rtl.patch constraints/kiruna_drs.sdc \
  tools/synth.tcl $(LONG10_CONFIG)
INPUTS_long10_floorplan := $(LONG10_RESULTS)/1_2_yosys.v $(LONG10_RESULTS)/1_2_yosys.sdc $(LONG10_CONFIG) \
  release/2.0/floorplan.tcl long/1.0/pins.tcl $(R12_RESULTS)/6_final.def flow/scan_swap.tcl \
  flow/tracks.tcl flow/route_layers.tcl long/1.0/macros.tcl flow/rows.tcl long/1.0/pdn.tcl
INPUTS_long10_global_place := $(LONG10_RESULTS)/2_floorplan.odb $(LONG10_RESULTS)/2_floorplan.sdc $(LONG10_CONFIG) \
  flow/stages.mk release/2.0/stages.mk release/2.0/scan_stitch.tcl flow/scan_stitch.tcl flow/port_registers.tcl \
  flow/check_global_place.tcl constraints/kiruna_drs_shift.sdc
INPUTS_long10_place := $(LONG10_RESULTS)/3_3_place_gp.odb $(LONG10_CONFIG) flow/stages.mk release/2.0/stages.mk \
  flow/repair_place.tcl release/2.0/clock_gates.tcl release/2.0/gate_groups.tcl flow/report_place.tcl \
  release/2.0/gate_report.tcl
INPUTS_long10_cts := $(LONG10_RESULTS)/3_place.odb $(LONG10_RESULTS)/3_place.sdc $(LONG10_CONFIG) tools/cts_parts.tcl \
  flow/stages.mk release/2.0/stages.mk release/2.1/stages.mk long/1.0/stages.mk release/2.1/pre_cts.tcl \
  long/1.0/pre_cts.tcl release/2.1/clock_taps.tcl eco/1.2/spares.tcl release/2.1/post_cts.tcl long/1.0/post_cts.tcl \
  flow/balance_clocks.tcl flow/clock_roots.tcl flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs.sdc
INPUTS_long10_grt := $(LONG10_RESULTS)/4_cts.odb $(LONG10_RESULTS)/4_cts.sdc $(LONG10_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/route_layers.tcl flow/global_route.tcl flow/macro_antennas.tcl \
  flow/report_stage.tcl flow/grt_estimates.tcl long/1.0/estimate_rc.tcl tools/estimate_rules.tcl
INPUTS_long10_route := $(LONG10_RESULTS)/5_1_grt.odb $(LONG10_RESULTS)/5_1_grt.sdc $(LONG10_CONFIG) flow/stages.mk \
  flow/report_stage.tcl
INPUTS_long10_eco := $(LONG10_RESULTS)/5_3_fillcell.odb $(LONG10_RESULTS)/5_1_grt.sdc $(LONG10_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/eco.tcl flow/clock_roots.tcl release/2.0/slew_repair.tcl \
  release/2.1/eco_extract.tcl flow/handoff_parasitics.tcl constraints/kiruna_drs.sdc
INPUTS_long10_final := $(LONG10_RESULTS)/5_route.odb $(LONG10_RESULTS)/5_route.sdc $(LONG10_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl \
  constraints/kiruna_drs_shift.sdc

.PHONY: long-1.0-synth long-1.0-floorplan long-1.0-global-place long-1.0-place long-1.0-cts long-1.0-grt \
  long-1.0-route long-1.0-eco long-1.0-flow
long-1.0-synth: $(STAMPS)/long10_synth.done
long-1.0-floorplan: $(STAMPS)/long10_floorplan.done
long-1.0-global-place: $(STAMPS)/long10_global_place.done
long-1.0-place: $(STAMPS)/long10_place.done
long-1.0-cts: $(STAMPS)/long10_cts.done
long-1.0-grt: $(STAMPS)/long10_grt.done
long-1.0-route: $(STAMPS)/long10_route.done
long-1.0-eco: $(STAMPS)/long10_eco.done
long-1.0-flow: $(STAMPS)/long10_final.done

$(STAMPS)/long10_synth.sum: $(STAMPS)/long10_sources.done
$(STAMPS)/long10_synth.done: $(STAMPS)/long10_synth.sum
	$(LONG10_FLOW) do-1_2_netlist do-1_synth
	@touch $@

$(STAMPS)/long10_floorplan.sum: $(STAMPS)/long10_synth.done $(STAMPS)/r12_final.done
$(STAMPS)/long10_floorplan.done: $(STAMPS)/long10_floorplan.sum
	$(LONG10_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc def-floorplan
	@touch $@

$(STAMPS)/long10_global_place.sum: $(STAMPS)/long10_floorplan.done
$(STAMPS)/long10_global_place.done: $(STAMPS)/long10_global_place.sum
	$(LONG10_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp check-global-place def-global-place
	@touch $@

$(STAMPS)/long10_place.sum: $(STAMPS)/long10_global_place.done
$(STAMPS)/long10_place.done: $(STAMPS)/long10_place.sum
	$(LONG10_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc def-place report-place \
	  report-gates
	@touch $@

$(STAMPS)/long10_cts.sum: $(STAMPS)/long10_place.done
$(STAMPS)/long10_cts.done: $(STAMPS)/long10_cts.sum
	$(LONG10_FLOW) do-4_1_cts do-4_cts report-cts report-clock-trees
	@touch $@

$(STAMPS)/long10_grt.sum: $(STAMPS)/long10_cts.done
$(STAMPS)/long10_grt.done: $(STAMPS)/long10_grt.sum
	rm -f $(LONG10_REPORTS)/congestion*.rpt
	$(LONG10_FLOW) do-5_1_grt report-grt check-global-route grt-estimates
	@touch $@

$(STAMPS)/long10_route.sum: $(STAMPS)/long10_grt.done
$(STAMPS)/long10_route.done: $(STAMPS)/long10_route.sum
	$(LONG10_FLOW) do-5_2_route do-5_3_fillcell report-route
	@touch $@

$(STAMPS)/long10_eco.sum: $(STAMPS)/long10_route.done
$(STAMPS)/long10_eco.done: $(STAMPS)/long10_eco.sum
	$(LONG10_FLOW) do-5_4_eco do-5_5_slew do-5_route.sdc
	@touch $@

$(STAMPS)/long10_final.sum: $(STAMPS)/long10_eco.done
$(STAMPS)/long10_final.done: $(STAMPS)/long10_final.sum
	$(LONG10_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report report-final report-clock-trees-final
	@touch $@

# spare cells by release 1.2's stage on the flow's final database, as in release 2.1
LONG10_RELEASE := $(LONG10)/release
LONG10_RELEASE_RESULTS := $(LONG10_RELEASE)/results
LONG10_RELEASE_FLOW = $(LONG10_FLOW) -f $(CURDIR)/eco/1.2/stages.mk -f $(CURDIR)/release/2.0/spares.mk \
  WORK_HOME=$(CURDIR)/$(LONG10_RELEASE) RESULTS_DIR=$(CURDIR)/$(LONG10_RELEASE_RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(LONG10_RELEASE)/reports LOG_DIR=$(CURDIR)/$(LONG10_RELEASE)/logs \
  OBJECTS_DIR=$(CURDIR)/$(LONG10_RELEASE)/objects

INPUTS_long10_spares := $(LONG10_RESULTS)/6_final.odb $(LONG10_RESULTS)/6_final.sdc $(LONG10_RESULTS)/3_spare_points.txt \
  eco/1.2/spares.tcl eco/1.2/stages.mk release/2.0/spares.mk release/2.0/spare_room.tcl constraints/kiruna_drs.sdc \
  $(LONG10_CONFIG)
.PHONY: long-1.0-spares long-1.0
long-1.0-spares: $(STAMPS)/long10_spares.done
$(STAMPS)/long10_spares.sum: $(STAMPS)/long10_final.done
$(STAMPS)/long10_spares.done: $(STAMPS)/long10_spares.sum
	rm -rf $(LONG10_RELEASE_RESULTS)
	mkdir -p $(LONG10_RELEASE_RESULTS)
	cp $(LONG10_RESULTS)/6_final.odb $(LONG10_RELEASE_RESULTS)/1_1_final.odb
	cp $(LONG10_RESULTS)/6_final.sdc $(LONG10_RELEASE_RESULTS)/1_1_final.sdc
	$(LONG10_RELEASE_FLOW) do-r20-spare-room do-r12-spares
	@touch $@

# fill, final database, netlist, GDS without dates and the reports of timing and clock trees
INPUTS_long10_release := $(LONG10_RELEASE_RESULTS)/5_5_spares.odb $(LONG10_CONFIG) flow/stages.mk release/2.0/stages.mk \
  release/2.1/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs_shift.sdc \
  scripts/handoff_gds.py
long-1.0: $(STAMPS)/long10_release.done
$(STAMPS)/long10_release.sum: $(STAMPS)/long10_spares.done
$(STAMPS)/long10_release.done: $(STAMPS)/long10_release.sum
	cp $(LONG10_RELEASE_RESULTS)/5_5_spares.odb $(LONG10_RELEASE_RESULTS)/5_route.odb
	cp $(LONG10_RELEASE_RESULTS)/5_5_spares.sdc $(LONG10_RELEASE_RESULTS)/5_route.sdc
	$(LONG10_RELEASE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds do-gds-undated \
	  report-final report-clock-trees-final
	@touch $@
