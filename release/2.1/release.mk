# release 2.1: release 2.0's netlist laid out again inside release 1.2's boundary, on wire values
# fitted to the kit's extraction, with hold repaired at the tree and a clock tap near each spare
# cluster
R21 := build/release-2.1
R21_RESULTS := $(R21)/flow/results
R21_REPORTS := $(R21)/flow/reports
R21_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/tools/release_2_1.mk -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/release/2.0/stages.mk \
  -f $(CURDIR)/release/2.1/stages.mk \
  DESIGN_CONFIG=$(CURDIR)/release/2.1/config.mk \
  WORK_HOME=$(CURDIR)/$(R21)/flow RESULTS_DIR=$(CURDIR)/$(R21_RESULTS) REPORTS_DIR=$(CURDIR)/$(R21_REPORTS) \
  LOG_DIR=$(CURDIR)/$(R21)/flow/logs OBJECTS_DIR=$(CURDIR)/$(R21)/flow/objects
R21_CONFIG := flow/config.mk release/2.0/config.mk release/2.1/config.mk tools/flow.mk tools/release_2_1.mk release/2.1/rc.tcl \
  release/2.1/wire_rc.tcl

# inputs of each stage
INPUTS_r21_netlist := $(R20_RESULTS)/1_2_yosys.v $(R20_RESULTS)/1_2_yosys.sdc release/2.1/netlist.sha256 \
  $(R21_CONFIG)
INPUTS_r21_floorplan := $(R21_RESULTS)/1_synth.odb $(R21_RESULTS)/1_synth.sdc $(R21_CONFIG) \
  release/2.0/floorplan.tcl release/2.0/pins.tcl $(R12_RESULTS)/6_final.def flow/scan_swap.tcl \
  flow/tracks.tcl flow/route_layers.tcl flow/macros.tcl release/2.0/macros.tcl release/2.1/macros.tcl flow/rows.tcl \
  flow/pdn.tcl
INPUTS_r21_global_place := $(R21_RESULTS)/2_floorplan.odb $(R21_RESULTS)/2_floorplan.sdc $(R21_CONFIG) \
  flow/stages.mk release/2.0/stages.mk release/2.0/scan_stitch.tcl flow/scan_stitch.tcl flow/port_registers.tcl \
  flow/check_global_place.tcl constraints/kiruna_drs_shift.sdc
INPUTS_r21_place := $(R21_RESULTS)/3_3_place_gp.odb $(R21_CONFIG) flow/stages.mk release/2.0/stages.mk \
  flow/repair_place.tcl release/2.0/clock_gates.tcl release/2.0/gate_groups.tcl flow/report_place.tcl \
  release/2.0/gate_report.tcl
INPUTS_r21_cts := $(R21_RESULTS)/3_place.odb $(R21_RESULTS)/3_place.sdc $(R21_CONFIG) tools/cts_parts.tcl \
  flow/stages.mk release/2.0/stages.mk release/2.1/stages.mk release/2.1/pre_cts.tcl release/2.1/clock_taps.tcl eco/1.2/spares.tcl \
  release/2.1/post_cts.tcl flow/balance_clocks.tcl flow/clock_roots.tcl flow/report_stage.tcl \
  release/2.0/clock_trees.tcl constraints/kiruna_drs.sdc
INPUTS_r21_grt := $(R21_RESULTS)/4_cts.odb $(R21_RESULTS)/4_cts.sdc $(R21_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/route_layers.tcl flow/global_route.tcl flow/macro_antennas.tcl \
  flow/report_stage.tcl flow/grt_estimates.tcl
INPUTS_r21_route := $(R21_RESULTS)/5_1_grt.odb $(R21_RESULTS)/5_1_grt.sdc $(R21_CONFIG) flow/stages.mk \
  flow/report_stage.tcl
INPUTS_r21_eco := $(R21_RESULTS)/5_3_fillcell.odb $(R21_RESULTS)/5_1_grt.sdc $(R21_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/eco.tcl flow/clock_roots.tcl release/2.0/slew_repair.tcl \
  release/2.1/eco_extract.tcl flow/handoff_parasitics.tcl constraints/kiruna_drs.sdc
INPUTS_r21_final := $(R21_RESULTS)/5_route.odb $(R21_RESULTS)/5_route.sdc $(R21_CONFIG) flow/stages.mk \
  release/2.0/stages.mk release/2.1/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl \
  constraints/kiruna_drs_shift.sdc

.PHONY: release-2.1-netlist release-2.1-floorplan release-2.1-place release-2.1-cts release-2.1-grt \
  release-2.1-route release-2.1-eco release-2.1-flow
release-2.1-netlist: $(STAMPS)/r21_netlist.done
release-2.1-floorplan: $(STAMPS)/r21_floorplan.done
release-2.1-place: $(STAMPS)/r21_place.done
release-2.1-cts: $(STAMPS)/r21_cts.done
release-2.1-grt: $(STAMPS)/r21_grt.done
release-2.1-route: $(STAMPS)/r21_route.done
release-2.1-eco: $(STAMPS)/r21_eco.done
release-2.1-flow: $(STAMPS)/r21_final.done

# release 2.0's synthesized netlist, held to its committed digest. synthesis is not run again.
$(STAMPS)/r21_netlist.sum: $(STAMPS)/r20_synth.done
$(STAMPS)/r21_netlist.done: $(STAMPS)/r21_netlist.sum
	rm -rf $(R21_RESULTS)
	mkdir -p $(R21_RESULTS)
	cp $(R20_RESULTS)/1_2_yosys.v $(R20_RESULTS)/1_2_yosys.sdc $(R21_RESULTS)/
	cp -r $(R20_RESULTS)/1_2_stages $(R21_RESULTS)/
	@$(MAKE) --no-print-directory check-netlist-2.1
	$(R21_FLOW) do-1_synth
	@touch $@

# the digest check, and a netlist with one cell renamed that must fail it
NETLIST_CHECKED ?= $(R21_RESULTS)
.PHONY: check-netlist-2.1 check-netlist-2.1-case
check-netlist-2.1:
	@cd $(NETLIST_CHECKED) && if grep -v '^#' $(CURDIR)/release/2.1/netlist.sha256 | sha256sum --check --strict --quiet; then \
	  echo "PASS netlist: $(NETLIST_CHECKED)/1_2_yosys.v is release 2.0's"; \
	else echo "FAIL netlist: $(NETLIST_CHECKED)/1_2_yosys.v or its constraints differ from release 2.0's"; exit 1; fi

check-netlist-2.1-case: $(STAMPS)/r21_netlist.done
	@mkdir -p $(R21)/cases/netlist
	@cp $(R21_RESULTS)/1_2_yosys.sdc $(R21)/cases/netlist/
	@sed '0,/sg13g2_nand2_1 /s//sg13g2_nand2_2 /' $(R21_RESULTS)/1_2_yosys.v > $(R21)/cases/netlist/1_2_yosys.v
	@if cmp -s $(R21_RESULTS)/1_2_yosys.v $(R21)/cases/netlist/1_2_yosys.v; then echo "resized_nand: changes nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory check-netlist-2.1 NETLIST_CHECKED=$(R21)/cases/netlist > $(R21)/cases/netlist/check.log 2>&1; then \
	  echo "resized_nand: the check passed a spoiled netlist"; exit 1; \
	else echo "resized_nand: fails as it must"; grep '^FAIL' $(R21)/cases/netlist/check.log; fi

$(STAMPS)/r21_floorplan.sum: $(STAMPS)/r21_netlist.done $(STAMPS)/r12_final.done
$(STAMPS)/r21_floorplan.done: $(STAMPS)/r21_floorplan.sum
	$(R21_FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc def-floorplan
	@touch $@

$(STAMPS)/r21_global_place.sum: $(STAMPS)/r21_floorplan.done
$(STAMPS)/r21_global_place.done: $(STAMPS)/r21_global_place.sum
	$(R21_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp check-global-place def-global-place
	@touch $@

$(STAMPS)/r21_place.sum: $(STAMPS)/r21_global_place.done
$(STAMPS)/r21_place.done: $(STAMPS)/r21_place.sum
	$(R21_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc def-place report-place \
	  report-gates
	@touch $@

$(STAMPS)/r21_cts.sum: $(STAMPS)/r21_place.done
$(STAMPS)/r21_cts.done: $(STAMPS)/r21_cts.sum
	$(R21_FLOW) do-4_1_cts do-4_cts report-cts report-clock-trees
	@touch $@

# the router writes a congestion report only where it finds overflow, so old ones are removed
# first. the detailed route starts only with no gcell over its adjusted capacity.
$(STAMPS)/r21_grt.sum: $(STAMPS)/r21_cts.done
$(STAMPS)/r21_grt.done: $(STAMPS)/r21_grt.sum
	rm -f $(R21_REPORTS)/congestion*.rpt
	$(R21_FLOW) do-5_1_grt report-grt check-global-route grt-estimates
	@touch $@

$(STAMPS)/r21_route.sum: $(STAMPS)/r21_grt.done
$(STAMPS)/r21_route.done: $(STAMPS)/r21_route.sum
	$(R21_FLOW) do-5_2_route do-5_3_fillcell report-route
	@touch $@

# the repairs on the routed design and the slews once more, each on the kit's extraction with a
# touch-up margin for hold
$(STAMPS)/r21_eco.sum: $(STAMPS)/r21_route.done
$(STAMPS)/r21_eco.done: $(STAMPS)/r21_eco.sum
	$(R21_FLOW) do-5_4_eco do-5_5_slew do-5_route.sdc
	@touch $@

$(STAMPS)/r21_final.sum: $(STAMPS)/r21_eco.done
$(STAMPS)/r21_final.done: $(STAMPS)/r21_final.sum
	$(R21_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report report-final report-clock-trees-final
	@touch $@


# spare cells by release 1.2's stage on the flow's final database, as in release 2.0
R21_RELEASE := $(R21)/release
R21_RELEASE_RESULTS := $(R21_RELEASE)/results
R21_RELEASE_FLOW = $(R21_FLOW) -f $(CURDIR)/eco/1.2/stages.mk -f $(CURDIR)/release/2.0/spares.mk \
  WORK_HOME=$(CURDIR)/$(R21_RELEASE) RESULTS_DIR=$(CURDIR)/$(R21_RELEASE_RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(R21_RELEASE)/reports LOG_DIR=$(CURDIR)/$(R21_RELEASE)/logs \
  OBJECTS_DIR=$(CURDIR)/$(R21_RELEASE)/objects

INPUTS_r21_spares := $(R21_RESULTS)/6_final.odb $(R21_RESULTS)/6_final.sdc $(R21_RESULTS)/3_spare_points.txt eco/1.2/spares.tcl \
  eco/1.2/stages.mk release/2.0/spares.mk release/2.0/spare_room.tcl constraints/kiruna_drs.sdc $(R21_CONFIG)
.PHONY: release-2.1-spares release-2.1
release-2.1-spares: $(STAMPS)/r21_spares.done
$(STAMPS)/r21_spares.sum: $(STAMPS)/r21_final.done
$(STAMPS)/r21_spares.done: $(STAMPS)/r21_spares.sum
	rm -rf $(R21_RELEASE_RESULTS)
	mkdir -p $(R21_RELEASE_RESULTS)
	cp $(R21_RESULTS)/6_final.odb $(R21_RELEASE_RESULTS)/1_1_final.odb
	cp $(R21_RESULTS)/6_final.sdc $(R21_RELEASE_RESULTS)/1_1_final.sdc
	$(R21_RELEASE_FLOW) do-r20-spare-room do-r12-spares
	@touch $@

# fill, final database, netlist, GDS without dates and the reports of timing and clock trees
INPUTS_r21_release := $(R21_RELEASE_RESULTS)/5_5_spares.odb $(R21_CONFIG) flow/stages.mk release/2.0/stages.mk \
  release/2.1/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs_shift.sdc \
  scripts/handoff_gds.py
release-2.1: $(STAMPS)/r21_release.done
$(STAMPS)/r21_release.sum: $(STAMPS)/r21_spares.done
$(STAMPS)/r21_release.done: $(STAMPS)/r21_release.sum
	cp $(R21_RELEASE_RESULTS)/5_5_spares.odb $(R21_RELEASE_RESULTS)/5_route.odb
	cp $(R21_RELEASE_RESULTS)/5_5_spares.sdc $(R21_RELEASE_RESULTS)/5_route.sdc
	$(R21_RELEASE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds do-gds-undated \
	  report-final report-clock-trees-final
	@touch $@

# the hand-off of this release is held to the digests of its committed list
HANDOFF_2_1 ?= build/handoff-2.1
HANDOFF_WORK_2_1 ?= build/handoff_work-2.1
R21_HANDOFF_DIGESTS := release/2.1/handoff.sha256
R21_HANDOFF = HANDOFF=$(HANDOFF_2_1) HANDOFF_WORK=$(HANDOFF_WORK_2_1) HANDOFF_SOURCE=$(R21_RELEASE_RESULTS)

# the wire values, fitted to the kit's nominal extraction of release 2.0's final layout (release
# 2.0.2's hand-off SPEF) on the estimator's own geometry of release 2.0's stages. make rc-fit-2.1
# writes the committed file, and make check-rc-2.1 writes it again in the build folder and compares
# all but the command line, which names the file written.
R21_FIT := $(R21)/fit
R21_FIT_LEFS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist,\
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(sram).lef)
R21_FIT_SPEF := build/handoff-2.0.2/kiruna_drs_typ.spef
r21_fit = $(PYTHON_EXE) scripts/fit_wire_rc.py --def $(R20_RELEASE_RESULTS)/6_final.def \
  $(R21_FIT_LEFS:%=--lef %) --spef typ=$(R21_FIT_SPEF) --every-corner \
  --global-route $(R21_FIT)/geometry/grt --placement $(R21_FIT)/geometry/place --clock-tree $(R21_FIT)/geometry/cts \
  --tcl $(1) --report $(R21_FIT)/wire_rc_report.txt

.PHONY: rc-fit-2.1 check-rc-2.1 r21-geometry
r21-geometry: $(STAMPS)/r20_release.done
	@[ -f $(R21_FIT_SPEF) ] || { echo "FAIL wire values: no $(R21_FIT_SPEF), run make handoff-2.0.2"; exit 1; }
	$(R21_FLOW) do-estimate-geometry GEOMETRY_DIR=$(CURDIR)/$(R21_FIT)/geometry NUM_CORES=2

rc-fit-2.1: r21-geometry
	$(call r21_fit,release/2.1/wire_rc.tcl)

check-rc-2.1: r21-geometry
	$(call r21_fit,$(R21_FIT)/wire_rc.tcl) > $(R21_FIT)/fit.log
	@grep -v '^# command:' $(R21_FIT)/wire_rc.tcl > $(R21_FIT)/values.new; grep -v '^# command:' release/2.1/wire_rc.tcl > $(R21_FIT)/values.committed; \
	if cmp -s $(R21_FIT)/values.new $(R21_FIT)/values.committed; then \
	  echo "PASS wire values: release/2.1/wire_rc.tcl is written again byte for byte"; \
	else echo "FAIL wire values: release/2.1/wire_rc.tcl differs from what its script writes"; \
	  diff $(R21_FIT)/wire_rc.tcl release/2.1/wire_rc.tcl; exit 1; fi
