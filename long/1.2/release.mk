# kiruna_drs_long 1.2: the RTL of release 2.3 with the derivative's patch, synthesized and laid out
# by the flow of kiruna_drs_long 1.1 on its outline
LONG12 := build/long-1.2
LONG12_RESULTS := $(LONG12)/flow/results
LONG12_REPORTS := $(LONG12)/flow/reports
LONG12_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/tools/release_2_1.mk -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/release/2.0/stages.mk \
  -f $(CURDIR)/release/2.1/stages.mk -f $(CURDIR)/long/1.0/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/long/1.2/config.mk \
  WORK_HOME=$(CURDIR)/$(LONG12)/flow RESULTS_DIR=$(CURDIR)/$(LONG12_RESULTS) REPORTS_DIR=$(CURDIR)/$(LONG12_REPORTS) \
  LOG_DIR=$(CURDIR)/$(LONG12)/flow/logs OBJECTS_DIR=$(CURDIR)/$(LONG12)/flow/objects
LONG12_CONFIG := flow/config.mk long/1.0/config.mk long/1.1/config.mk long/1.2/config.mk tools/flow.mk tools/release_2_1.mk release/2.1/rc.tcl \
  release/2.1/wire_rc.tcl

# inputs of each stage
# the sources are generated, so synthesis follows the files that they are made from. the pins
# come from release 1.2's final layout, whose pins release 2.1 keeps.
INPUTS_long12_synth := $(INPUTS_long12_sources) constraints/kiruna_drs.sdc tools/synth.tcl $(LONG12_CONFIG)
INPUTS_long12_floorplan := $(LONG12_RESULTS)/1_2_yosys.v $(LONG12_RESULTS)/1_2_yosys.sdc $(LONG12_CONFIG) \
  release/2.0/floorplan.tcl long/1.0/pins.tcl $(R12_RESULTS)/6_final.def flow/scan_swap.tcl \
  flow/tracks.tcl flow/route_layers.tcl long/1.0/macros.tcl flow/rows.tcl long/1.0/pdn.tcl \
  long/1.1/macros.tcl
INPUTS_long12_global_place := $(LONG12_RESULTS)/2_floorplan.odb $(LONG12_RESULTS)/2_floorplan.sdc $(LONG12_CONFIG) \
  flow/stages.mk release/2.0/stages.mk release/2.0/scan_stitch.tcl flow/scan_stitch.tcl flow/port_registers.tcl \
  flow/check_global_place.tcl constraints/kiruna_drs_shift.sdc
INPUTS_long12_place := $(LONG12_RESULTS)/3_3_place_gp.odb $(LONG12_CONFIG) flow/stages.mk release/2.0/stages.mk \
  flow/repair_place.tcl release/2.0/clock_gates.tcl release/2.0/gate_groups.tcl flow/report_place.tcl \
  release/2.0/gate_report.tcl
INPUTS_long12_cts := $(LONG12_RESULTS)/3_place.odb $(LONG12_RESULTS)/3_place.sdc $(LONG12_CONFIG) tools/cts_parts.tcl \
  flow/stages.mk release/2.0/stages.mk release/2.1/stages.mk long/1.0/stages.mk release/2.1/pre_cts.tcl \
  long/1.0/pre_cts.tcl release/2.1/clock_taps.tcl eco/1.2/spares.tcl release/2.1/post_cts.tcl long/1.0/post_cts.tcl \
  flow/balance_clocks.tcl flow/clock_roots.tcl flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs.sdc
INPUTS_long12_grt := $(LONG12_RESULTS)/4_cts.odb $(LONG12_RESULTS)/4_cts.sdc $(LONG12_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/route_layers.tcl flow/global_route.tcl flow/macro_antennas.tcl \
  flow/report_stage.tcl flow/grt_estimates.tcl long/1.0/estimate_rc.tcl tools/estimate_rules.tcl
INPUTS_long12_route := $(LONG12_RESULTS)/5_1_grt.odb $(LONG12_RESULTS)/5_1_grt.sdc $(LONG12_CONFIG) flow/stages.mk \
  flow/report_stage.tcl
INPUTS_long12_eco := $(LONG12_RESULTS)/5_3_fillcell.odb $(LONG12_RESULTS)/5_1_grt.sdc $(LONG12_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/eco.tcl flow/clock_roots.tcl release/2.0/slew_repair.tcl \
  release/2.1/eco_extract.tcl flow/handoff_parasitics.tcl constraints/kiruna_drs.sdc
INPUTS_long12_final := $(LONG12_RESULTS)/5_route.odb $(LONG12_RESULTS)/5_route.sdc $(LONG12_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl \
  constraints/kiruna_drs_shift.sdc

.PHONY: long-1.2-synth long-1.2-floorplan long-1.2-global-place long-1.2-place long-1.2-cts long-1.2-grt \
  long-1.2-route long-1.2-eco long-1.2-flow
long-1.2-synth: $(STAMPS)/long12_synth.done
long-1.2-floorplan: $(STAMPS)/long12_floorplan.done
long-1.2-global-place: $(STAMPS)/long12_global_place.done
long-1.2-place: $(STAMPS)/long12_place.done
long-1.2-cts: $(STAMPS)/long12_cts.done
long-1.2-grt: $(STAMPS)/long12_grt.done
long-1.2-route: $(STAMPS)/long12_route.done
long-1.2-eco: $(STAMPS)/long12_eco.done
long-1.2-flow: $(STAMPS)/long12_final.done

$(STAMPS)/long12_synth.sum: $(STAMPS)/long12_sources.done
$(STAMPS)/long12_synth.done: $(STAMPS)/long12_synth.sum
	$(LONG12_FLOW) do-1_2_netlist do-1_synth
	@touch $@

$(STAMPS)/long12_floorplan.sum: $(STAMPS)/long12_synth.done $(STAMPS)/r12_final.done
$(STAMPS)/long12_floorplan.done: $(STAMPS)/long12_floorplan.sum
	$(LONG12_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc def-floorplan
	@touch $@

$(STAMPS)/long12_global_place.sum: $(STAMPS)/long12_floorplan.done
$(STAMPS)/long12_global_place.done: $(STAMPS)/long12_global_place.sum
	$(LONG12_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp check-global-place def-global-place
	@touch $@

$(STAMPS)/long12_place.sum: $(STAMPS)/long12_global_place.done
$(STAMPS)/long12_place.done: $(STAMPS)/long12_place.sum
	$(LONG12_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc def-place report-place \
	  report-gates
	@touch $@

$(STAMPS)/long12_cts.sum: $(STAMPS)/long12_place.done
$(STAMPS)/long12_cts.done: $(STAMPS)/long12_cts.sum
	$(LONG12_FLOW) do-4_1_cts do-4_cts report-cts report-clock-trees
	@touch $@

$(STAMPS)/long12_grt.sum: $(STAMPS)/long12_cts.done
$(STAMPS)/long12_grt.done: $(STAMPS)/long12_grt.sum
	rm -f $(LONG12_REPORTS)/congestion*.rpt
	$(LONG12_FLOW) do-5_1_grt report-grt check-global-route grt-estimates
	@touch $@

$(STAMPS)/long12_route.sum: $(STAMPS)/long12_grt.done
$(STAMPS)/long12_route.done: $(STAMPS)/long12_route.sum
	$(LONG12_FLOW) do-5_2_route do-5_3_fillcell report-route
	@touch $@

$(STAMPS)/long12_eco.sum: $(STAMPS)/long12_route.done
$(STAMPS)/long12_eco.done: $(STAMPS)/long12_eco.sum
	$(LONG12_FLOW) do-5_4_eco do-5_5_slew do-5_route.sdc
	@touch $@

$(STAMPS)/long12_final.sum: $(STAMPS)/long12_eco.done
$(STAMPS)/long12_final.done: $(STAMPS)/long12_final.sum
	$(LONG12_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report report-final report-clock-trees-final
	@touch $@

# spare cells by release 1.2's stage on the flow's final database, as in release 2.1
LONG12_RELEASE := $(LONG12)/release
LONG12_RELEASE_RESULTS := $(LONG12_RELEASE)/results
LONG12_RELEASE_FLOW = $(LONG12_FLOW) -f $(CURDIR)/eco/1.2/stages.mk -f $(CURDIR)/release/2.0/spares.mk \
  WORK_HOME=$(CURDIR)/$(LONG12_RELEASE) RESULTS_DIR=$(CURDIR)/$(LONG12_RELEASE_RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(LONG12_RELEASE)/reports LOG_DIR=$(CURDIR)/$(LONG12_RELEASE)/logs \
  OBJECTS_DIR=$(CURDIR)/$(LONG12_RELEASE)/objects

INPUTS_long12_spares := $(LONG12_RESULTS)/6_final.odb $(LONG12_RESULTS)/6_final.sdc $(LONG12_RESULTS)/3_spare_points.txt \
  eco/1.2/spares.tcl eco/1.2/stages.mk release/2.0/spares.mk release/2.0/spare_room.tcl constraints/kiruna_drs.sdc \
  $(LONG12_CONFIG)
.PHONY: long-1.2-spares long-1.2
long-1.2-spares: $(STAMPS)/long12_spares.done
$(STAMPS)/long12_spares.sum: $(STAMPS)/long12_final.done
$(STAMPS)/long12_spares.done: $(STAMPS)/long12_spares.sum
	rm -rf $(LONG12_RELEASE_RESULTS)
	mkdir -p $(LONG12_RELEASE_RESULTS)
	cp $(LONG12_RESULTS)/6_final.odb $(LONG12_RELEASE_RESULTS)/1_1_final.odb
	cp $(LONG12_RESULTS)/6_final.sdc $(LONG12_RELEASE_RESULTS)/1_1_final.sdc
	$(LONG12_RELEASE_FLOW) do-r20-spare-room do-r12-spares
	@touch $@

# fill, final database, netlist, GDS without dates and the reports of timing and clock trees
INPUTS_long12_release := $(LONG12_RELEASE_RESULTS)/5_5_spares.odb $(LONG12_CONFIG) flow/stages.mk release/2.0/stages.mk \
  release/2.1/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs_shift.sdc \
  scripts/handoff_gds.py
long-1.2: $(STAMPS)/long12_release.done
$(STAMPS)/long12_release.sum: $(STAMPS)/long12_spares.done
$(STAMPS)/long12_release.done: $(STAMPS)/long12_release.sum
	cp $(LONG12_RELEASE_RESULTS)/5_5_spares.odb $(LONG12_RELEASE_RESULTS)/5_route.odb
	cp $(LONG12_RELEASE_RESULTS)/5_5_spares.sdc $(LONG12_RELEASE_RESULTS)/5_route.sdc
	$(LONG12_RELEASE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds do-gds-undated \
	  report-final report-clock-trees-final
	@touch $@
