# release 2.2: release 2.1's flow and boundary on the RTL of release 2.2, synthesized as release 2.0
# was
R22 := build/release-2.2
R22_RESULTS := $(R22)/flow/results
R22_REPORTS := $(R22)/flow/reports
R22_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/tools/release_2_1.mk -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/release/2.0/stages.mk \
  -f $(CURDIR)/release/2.1/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/release/2.2/config.mk \
  WORK_HOME=$(CURDIR)/$(R22)/flow RESULTS_DIR=$(CURDIR)/$(R22_RESULTS) REPORTS_DIR=$(CURDIR)/$(R22_REPORTS) \
  LOG_DIR=$(CURDIR)/$(R22)/flow/logs OBJECTS_DIR=$(CURDIR)/$(R22)/flow/objects
R22_CONFIG := flow/config.mk release/2.0/config.mk release/2.1/config.mk release/2.2/config.mk tools/flow.mk \
  tools/release_2_1.mk release/2.1/rc.tcl release/2.1/wire_rc.tcl

# inputs of each stage
# the sources are generated, so synthesis follows the files that they are made from
INPUTS_r22_synth := $(INPUTS_r22_sources) constraints/kiruna_drs.sdc tools/synth.tcl $(R22_CONFIG)
INPUTS_r22_floorplan := $(R22_RESULTS)/1_2_yosys.v $(R22_RESULTS)/1_2_yosys.sdc $(R22_CONFIG) \
  release/2.0/floorplan.tcl release/2.0/pins.tcl $(R12_RESULTS)/6_final.def flow/scan_swap.tcl \
  flow/tracks.tcl flow/route_layers.tcl flow/macros.tcl release/2.0/macros.tcl release/2.1/macros.tcl flow/rows.tcl \
  flow/pdn.tcl release/2.2/macros.tcl release/2.2/lb_mouths.tcl \
  release/2.2/port_strip.tcl
INPUTS_r22_global_place := $(R22_RESULTS)/2_floorplan.odb $(R22_RESULTS)/2_floorplan.sdc $(R22_CONFIG) \
  flow/stages.mk release/2.0/stages.mk release/2.0/scan_stitch.tcl flow/scan_stitch.tcl flow/port_registers.tcl \
  flow/check_global_place.tcl constraints/kiruna_drs_shift.sdc
INPUTS_r22_place := $(R22_RESULTS)/3_3_place_gp.odb $(R22_CONFIG) flow/stages.mk release/2.0/stages.mk \
  flow/repair_place.tcl release/2.0/clock_gates.tcl release/2.0/gate_groups.tcl flow/report_place.tcl \
  release/2.0/gate_report.tcl
INPUTS_r22_cts := $(R22_RESULTS)/3_place.odb $(R22_RESULTS)/3_place.sdc $(R22_CONFIG) tools/cts_parts.tcl \
  flow/stages.mk release/2.0/stages.mk release/2.1/stages.mk release/2.1/pre_cts.tcl release/2.1/clock_taps.tcl eco/1.2/spares.tcl \
  release/2.1/post_cts.tcl flow/balance_clocks.tcl flow/clock_roots.tcl flow/report_stage.tcl \
  release/2.0/clock_trees.tcl constraints/kiruna_drs.sdc
INPUTS_r22_grt := $(R22_RESULTS)/4_cts.odb $(R22_RESULTS)/4_cts.sdc $(R22_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/route_layers.tcl flow/global_route.tcl flow/macro_antennas.tcl \
  flow/report_stage.tcl flow/grt_estimates.tcl
INPUTS_r22_route := $(R22_RESULTS)/5_1_grt.odb $(R22_RESULTS)/5_1_grt.sdc $(R22_CONFIG) flow/stages.mk \
  flow/report_stage.tcl
INPUTS_r22_eco := $(R22_RESULTS)/5_3_fillcell.odb $(R22_RESULTS)/5_1_grt.sdc $(R22_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/eco.tcl flow/clock_roots.tcl release/2.0/slew_repair.tcl \
  release/2.1/eco_extract.tcl flow/handoff_parasitics.tcl constraints/kiruna_drs.sdc
INPUTS_r22_final := $(R22_RESULTS)/5_route.odb $(R22_RESULTS)/5_route.sdc $(R22_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl \
  constraints/kiruna_drs_shift.sdc

.PHONY: release-2.2-synth release-2.2-floorplan release-2.2-global-place release-2.2-place release-2.2-cts release-2.2-grt \
  release-2.2-route release-2.2-eco release-2.2-flow
release-2.2-synth: $(STAMPS)/r22_synth.done
release-2.2-floorplan: $(STAMPS)/r22_floorplan.done
release-2.2-global-place: $(STAMPS)/r22_global_place.done
release-2.2-place: $(STAMPS)/r22_place.done
release-2.2-cts: $(STAMPS)/r22_cts.done
release-2.2-grt: $(STAMPS)/r22_grt.done
release-2.2-route: $(STAMPS)/r22_route.done
release-2.2-eco: $(STAMPS)/r22_eco.done
release-2.2-flow: $(STAMPS)/r22_final.done

$(STAMPS)/r22_synth.sum: $(STAMPS)/r22_sources.done
$(STAMPS)/r22_synth.done: $(STAMPS)/r22_synth.sum
	$(R22_FLOW) do-1_2_netlist do-1_synth
	@touch $@

$(STAMPS)/r22_floorplan.sum: $(STAMPS)/r22_synth.done $(STAMPS)/r12_final.done
$(STAMPS)/r22_floorplan.done: $(STAMPS)/r22_floorplan.sum
	$(R22_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc def-floorplan
	@touch $@

$(STAMPS)/r22_global_place.sum: $(STAMPS)/r22_floorplan.done
$(STAMPS)/r22_global_place.done: $(STAMPS)/r22_global_place.sum
	$(R22_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp check-global-place def-global-place
	@touch $@

$(STAMPS)/r22_place.sum: $(STAMPS)/r22_global_place.done
$(STAMPS)/r22_place.done: $(STAMPS)/r22_place.sum
	$(R22_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc def-place report-place \
	  report-gates
	@touch $@

$(STAMPS)/r22_cts.sum: $(STAMPS)/r22_place.done
$(STAMPS)/r22_cts.done: $(STAMPS)/r22_cts.sum
	$(R22_FLOW) do-4_1_cts do-4_cts report-cts report-clock-trees
	@touch $@

# the router writes a congestion report only where it finds overflow, so old ones are removed
# first. the detailed route starts only with no gcell over its adjusted capacity.
$(STAMPS)/r22_grt.sum: $(STAMPS)/r22_cts.done
$(STAMPS)/r22_grt.done: $(STAMPS)/r22_grt.sum
	rm -f $(R22_REPORTS)/congestion*.rpt
	$(R22_FLOW) do-5_1_grt report-grt check-global-route grt-estimates
	@touch $@

$(STAMPS)/r22_route.sum: $(STAMPS)/r22_grt.done
$(STAMPS)/r22_route.done: $(STAMPS)/r22_route.sum
	$(R22_FLOW) do-5_2_route do-5_3_fillcell report-route
	@touch $@

# the repairs on the routed design and the slews once more, each on the kit's extraction with a
# touch-up margin for hold
$(STAMPS)/r22_eco.sum: $(STAMPS)/r22_route.done
$(STAMPS)/r22_eco.done: $(STAMPS)/r22_eco.sum
	$(R22_FLOW) do-5_4_eco do-5_5_slew do-5_route.sdc
	@touch $@

$(STAMPS)/r22_final.sum: $(STAMPS)/r22_eco.done
$(STAMPS)/r22_final.done: $(STAMPS)/r22_final.sum
	$(R22_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report report-final report-clock-trees-final
	@touch $@


# spare cells by release 1.2's stage on the flow's final database, as in release 2.0
R22_RELEASE := $(R22)/release
R22_RELEASE_RESULTS := $(R22_RELEASE)/results
R22_RELEASE_FLOW = $(R22_FLOW) -f $(CURDIR)/eco/1.2/stages.mk -f $(CURDIR)/release/2.0/spares.mk \
  WORK_HOME=$(CURDIR)/$(R22_RELEASE) RESULTS_DIR=$(CURDIR)/$(R22_RELEASE_RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(R22_RELEASE)/reports LOG_DIR=$(CURDIR)/$(R22_RELEASE)/logs \
  OBJECTS_DIR=$(CURDIR)/$(R22_RELEASE)/objects

INPUTS_r22_spares := $(R22_RESULTS)/6_final.odb $(R22_RESULTS)/6_final.sdc $(R22_RESULTS)/3_spare_points.txt eco/1.2/spares.tcl \
  eco/1.2/stages.mk release/2.0/spares.mk release/2.0/spare_room.tcl constraints/kiruna_drs.sdc $(R22_CONFIG)
.PHONY: release-2.2-spares release-2.2
release-2.2-spares: $(STAMPS)/r22_spares.done
$(STAMPS)/r22_spares.sum: $(STAMPS)/r22_final.done
$(STAMPS)/r22_spares.done: $(STAMPS)/r22_spares.sum
	rm -rf $(R22_RELEASE_RESULTS)
	mkdir -p $(R22_RELEASE_RESULTS)
	cp $(R22_RESULTS)/6_final.odb $(R22_RELEASE_RESULTS)/1_1_final.odb
	cp $(R22_RESULTS)/6_final.sdc $(R22_RELEASE_RESULTS)/1_1_final.sdc
	$(R22_RELEASE_FLOW) do-r20-spare-room do-r12-spares
	@touch $@

# fill, final database, netlist, GDS without dates and the reports of timing and clock trees
INPUTS_r22_release := $(R22_RELEASE_RESULTS)/5_5_spares.odb $(R22_CONFIG) flow/stages.mk release/2.0/stages.mk \
  release/2.1/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs_shift.sdc \
  scripts/handoff_gds.py
release-2.2: $(STAMPS)/r22_release.done
$(STAMPS)/r22_release.sum: $(STAMPS)/r22_spares.done
$(STAMPS)/r22_release.done: $(STAMPS)/r22_release.sum
	cp $(R22_RELEASE_RESULTS)/5_5_spares.odb $(R22_RELEASE_RESULTS)/5_route.odb
	cp $(R22_RELEASE_RESULTS)/5_5_spares.sdc $(R22_RELEASE_RESULTS)/5_route.sdc
	$(R22_RELEASE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds do-gds-undated \
	  report-final report-clock-trees-final
	@touch $@

# the hand-off of this release is held to the digests of its committed list
HANDOFF_2_2 ?= build/handoff-2.2
HANDOFF_WORK_2_2 ?= build/handoff_work-2.2
R22_HANDOFF_DIGESTS := release/2.2/handoff.sha256
R22_HANDOFF = HANDOFF=$(HANDOFF_2_2) HANDOFF_WORK=$(HANDOFF_WORK_2_2) HANDOFF_SOURCE=$(R22_RELEASE_RESULTS)
