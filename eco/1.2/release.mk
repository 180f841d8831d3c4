# release 1.2: spare cells in the base layers of the final layout of release 1.1
R12 := build/release-1.2
R12_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/eco/1.2/stages.mk DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(R12)/$(1) RESULTS_DIR=$(CURDIR)/$(R12)/$(1)/results \
  REPORTS_DIR=$(CURDIR)/$(R12)/$(1)/reports LOG_DIR=$(CURDIR)/$(R12)/$(1)/logs \
  OBJECTS_DIR=$(CURDIR)/$(R12)/$(1)/objects
R12_RESULTS := $(R12)/flow/results

# the spare clusters, their tie nets and their routing on the final database of release 1.1
INPUTS_r12_spares := $(R11_RESULTS)/6_final.odb $(R11_RESULTS)/6_final.sdc eco/1.2/spares.tcl \
  eco/1.2/stages.mk constraints/kiruna_drs.sdc flow/config.mk tools/flow.mk
.PHONY: release-1.2-spares release-1.2
release-1.2-spares: $(STAMPS)/r12_spares.done
$(STAMPS)/r12_spares.sum: $(STAMPS)/r11_final.done
$(STAMPS)/r12_spares.done: $(STAMPS)/r12_spares.sum
	mkdir -p $(R12_RESULTS)
	cp $(R11_RESULTS)/6_final.odb $(R12_RESULTS)/1_1_final.odb
	cp $(R11_RESULTS)/6_final.sdc $(R12_RESULTS)/1_1_final.sdc
	$(call R12_FLOW,flow) do-r12-spares
	@touch $@

# fill, final database, netlist, parasitics and GDS
INPUTS_r12_final := $(R12_RESULTS)/5_5_spares.odb flow/config.mk tools/flow.mk flow/stages.mk \
  flow/report_stage.tcl constraints/kiruna_drs_shift.sdc
release-1.2: $(STAMPS)/r12_final.done
$(STAMPS)/r12_final.sum: $(STAMPS)/r12_spares.done
$(STAMPS)/r12_final.done: $(STAMPS)/r12_final.sum
	cp $(R12_RESULTS)/5_5_spares.odb $(R12_RESULTS)/5_route.odb
	cp $(R12_RESULTS)/5_5_spares.sdc $(R12_RESULTS)/5_route.sdc
	$(call R12_FLOW,flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds report-final
	@touch $@

# checks of the layout with spares
# the floorplan and scan targets, equivalence of its netlist and release 1.1's RTL, and the
# project's own sign-off scripts on its layout and the sign-off run's parasitics
.PHONY: check-floorplan-1.2 equivalence-1.2 signoff-scripts-1.2 global-route-1.2
check-floorplan-1.2: $(STAMPS)/place.done $(STAMPS)/r12_final.done
	$(FLOW) check-floorplan PLACED_DEF_CHECKED=$(CURDIR)/$(R12_RESULTS)/6_final.def

equivalence-1.2: $(STAMPS)/r12_final.done
	$(call R11_FLOW,synth) -f $(CURDIR)/tools/equivalence.mk EQUIVALENCE_DIR=$(CURDIR)/$(R12)/equivalence \
	  EQUIVALENCE_ODB=$(CURDIR)/$(R12_RESULTS)/6_final.odb VERILOG_FILES="$(addprefix $(CURDIR)/,$(R11_RTL))" \
	  do-equivalence

R12_CHECKS := $(R12)/checks
R12_CHECKS_FLOW = $(call R12_FLOW,flow) -f $(CURDIR)/scripts/checks.mk NUM_CORES=4 CHECKS_DIR=$(CURDIR)/$(R12_CHECKS) \
  CHECKED_DEF=$(CURDIR)/$(R12_RESULTS)/6_final.def CHECKED_GDS=$(CURDIR)/$(R12_RESULTS)/6_final.gds \
  CHECKED_RTL=$(CURDIR)/$(R11_SRC)/rtl CHECKED_PARASITICS=$(CURDIR)/build/signoff/kiruna_drs-1.2/parasitics \
  CHECKED_FLOORPLAN_LOG=$(CURDIR)/$(BUILD)/logs/2_1_floorplan.log

signoff-scripts-1.2: $(STAMPS)/r12_final.done
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(R12_CHECKS_FLOW) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff scripts of release 1.2:$$failed"; exit 1; fi; \
	echo "PASS signoff scripts of release 1.2: all $(words $(SIGNOFF_SCRIPTS))"

# a fresh global route of the final placement of release 1.2 and of release 1.1, every net
# routed anew with the flow's layers and adjustments, for the overflow that the spares leave
global-route-1.2: $(STAMPS)/r12_final.done
	$(call R11_FLOW,flow) -f $(CURDIR)/eco/1.2/stages.mk -f $(CURDIR)/eco/1.2/checks.mk do-r12-global-route
	$(call R12_FLOW,flow) -f $(CURDIR)/eco/1.2/checks.mk do-r12-global-route

# the spare script on the layout, and on copies spoiled by the cases under tests/cases, each of
# which must fail it with the line that its first comment names
.PHONY: check-spares-1.2 check-spares-1.2-cases
check-spares-1.2: $(STAMPS)/r12_final.done
	$(call R12_FLOW,flow) -f $(CURDIR)/eco/1.2/checks.mk check-spares SPARES_DIR=$(CURDIR)/$(R12_CHECKS)

check-spares-1.2-cases: $(STAMPS)/r12_final.done
	@mkdir -p $(R12_CHECKS)/cases; failed=0; \
	for case in $(CASES)/spares_*.sed; do \
	  name=$$(basename $$case .sed); copy=$(R12_CHECKS)/cases/$$name.def; \
	  expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  if ! $(call spoiled,$$name.sed,$(R12_RESULTS)/6_final.def,$$copy); then echo "$$name: changes nothing"; failed=1; \
	  elif $(call R12_FLOW,flow) -f $(CURDIR)/eco/1.2/checks.mk check-spares SPARES_DEF=$(CURDIR)/$$copy SPARES_DIR=$(CURDIR)/$(R12_CHECKS)/cases/$$name \
	      > $(R12_CHECKS)/cases/$$name.log 2>&1; then echo "$$name: the check passed a spoiled layout"; failed=1; \
	  elif [ -n "$$expected" ] && grep -q "^FAIL spares $$expected" $(R12_CHECKS)/cases/$$name.log; then \
	    echo "$$name: fails as it must"; grep -h '^FAIL' $(R12_CHECKS)/cases/$$name.log; \
	  else echo "$$name: fails, but not with 'FAIL spares $$expected'"; grep -h '^FAIL' $(R12_CHECKS)/cases/$$name.log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# picture of the final layout for the README, cut to 64 colours
.PHONY: picture-1.2
picture-1.2: $(STAMPS)/r12_final.done
	$(call R12_FLOW,flow) -f $(CURDIR)/eco/1.2/checks.mk do-r12-picture PICTURE_ROUTING=1 PICTURE_PIXELS=2400 \
	  R12_PICTURE=$(CURDIR)/$(R12)/layout.png
	convert $(R12)/layout.png -colors 64 PNG8:doc/layout.png
