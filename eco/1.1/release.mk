# release 1.1: the functional ECO of the link scheduler on the routed database of release 1.0
R11 := build/release-1.1
R11_SRC := $(R11)/src
R11_PATCHES := $(sort $(wildcard eco/1.1/*.patch))
R11_RTL = $(R11_SRC)/rtl/drs_pkg.sv $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(R11_SRC)/rtl/*.sv)))
R11_UNIT := drs_link_scheduler
R11_INSTANCE := u_link_scheduler

# the flow's steps on the release 1.1 folders
R11_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/eco/1.1/stages.mk DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(R11)/$(1) RESULTS_DIR=$(CURDIR)/$(R11)/$(1)/results \
  REPORTS_DIR=$(CURDIR)/$(R11)/$(1)/reports LOG_DIR=$(CURDIR)/$(R11)/$(1)/logs \
  OBJECTS_DIR=$(CURDIR)/$(R11)/$(1)/objects
R11_RESULTS := $(R11)/flow/results

# sources: those of release 1.0 with the patches of eco/1.1
INPUTS_r11_sources := $(RTL) $(sort $(wildcard tb/*.sv)) $(R11_PATCHES)
.PHONY: release-1.1-sources release-1.1-synth release-1.1-eco release-1.1
release-1.1-sources: $(STAMPS)/r11_sources.done

$(STAMPS)/r11_sources.done: $(STAMPS)/r11_sources.sum
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r rtl tb $(R11_SRC)/
	for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done
	@changed=$$(diff -rq rtl $(R11_SRC)/rtl | awk '{print $$2}'); \
	if [ "$$changed" != "rtl/$(R11_UNIT).sv" ]; then echo "the patches change $$changed, not $(R11_UNIT) alone"; exit 1; fi
	@touch $@

# synthesis of the changed RTL, the netlist that the ECO is compared with
INPUTS_r11_synth := $(filter-out constraints/% tools/% flow/%,$(INPUTS_synth)) eco/1.1/rtl.patch \
  $(filter constraints/% tools/% flow/%,$(INPUTS_synth))
release-1.1-synth: $(STAMPS)/r11_synth.done
$(STAMPS)/r11_synth.sum: $(STAMPS)/r11_sources.done
$(STAMPS)/r11_synth.done: $(STAMPS)/r11_synth.sum
	$(call R11_FLOW,synth) VERILOG_FILES="$(addprefix $(CURDIR)/,$(R11_RTL))" do-1_2_netlist
	@touch $@

# registers that the change removes or changes, and the fan-in cones of the changed ones
INPUTS_r11_patch := $(R11)/synth/results/1_2_yosys.v eco/1.1/rtl.patch eco/1.1/register_changes.py \
  eco/1.1/cones.tcl eco/1.1/stages.mk
$(STAMPS)/r11_patch.sum: $(STAMPS)/r11_synth.done
$(STAMPS)/r11_patch.done: $(STAMPS)/r11_patch.sum
	python3 eco/1.1/register_changes.py --top $(R11_UNIT) --folder $(R11)/eco/changes \
	  --old rtl/drs_pkg.sv rtl/drs_crc16.sv rtl/$(R11_UNIT).sv \
	  --new $(R11_SRC)/rtl/drs_pkg.sv $(R11_SRC)/rtl/drs_crc16.sv $(R11_SRC)/rtl/$(R11_UNIT).sv \
	  --out $(R11)/eco/changes.txt
	$(call R11_FLOW,eco) ECO_NETLIST=$(CURDIR)/$(R11)/synth/results/1_2_yosys.v \
	  ECO_CHANGES=$(CURDIR)/$(R11)/eco/changes.txt ECO_PATCH=$(CURDIR)/$(R11)/eco/patch.txt \
	  ECO_UNIT=$(R11_INSTANCE) do-r11-cones
	@touch $@

# the ECO on the final database of release 1.0
INPUTS_r11_eco := $(R11)/eco/patch.txt $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc \
  eco/1.1/functional_eco.tcl eco/1.1/stages.mk constraints/kiruna_drs.sdc flow/config.mk tools/flow.mk
release-1.1-eco: $(STAMPS)/r11_eco.done
$(STAMPS)/r11_eco.sum: $(STAMPS)/r11_patch.done $(STAMPS)/final.done
$(STAMPS)/r11_eco.done: $(STAMPS)/r11_eco.sum
	mkdir -p $(R11_RESULTS)
	cp $(RESULTS)/6_final.odb $(R11_RESULTS)/1_0_final.odb
	cp $(RESULTS)/6_final.sdc $(R11_RESULTS)/1_0_final.sdc
	$(call R11_FLOW,flow) ECO_PATCH=$(CURDIR)/$(R11)/eco/patch.txt do-r11-eco
	@touch $@

# fill, final database, netlist, parasitics and GDS of the ECO
INPUTS_r11_final := $(R11_RESULTS)/5_5_eco.odb flow/config.mk tools/flow.mk flow/stages.mk \
  flow/report_stage.tcl constraints/kiruna_drs_shift.sdc
release-1.1: $(STAMPS)/r11_final.done
$(STAMPS)/r11_final.sum: $(STAMPS)/r11_eco.done
$(STAMPS)/r11_final.done: $(STAMPS)/r11_final.sum
	cp $(R11_RESULTS)/5_5_eco.odb $(R11_RESULTS)/5_route.odb
	cp $(R11_RESULTS)/5_5_eco.sdc $(R11_RESULTS)/5_route.sdc
	$(call R11_FLOW,flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds report-final
	@touch $@

# checks of the ECO'd layout
# the floorplan and scan targets, equivalence of its netlist and the changed RTL, and the
# project's own sign-off scripts on its layout and the sign-off run's parasitics
check-floorplan-1.1: $(STAMPS)/place.done $(STAMPS)/r11_final.done
	$(FLOW) check-floorplan PLACED_DEF_CHECKED=$(CURDIR)/$(R11_RESULTS)/6_final.def

equivalence-1.1: $(STAMPS)/r11_final.done
	$(call R11_FLOW,synth) -f $(CURDIR)/tools/equivalence.mk EQUIVALENCE_DIR=$(CURDIR)/$(R11)/equivalence \
	  EQUIVALENCE_ODB=$(CURDIR)/$(R11_RESULTS)/6_final.odb VERILOG_FILES="$(addprefix $(CURDIR)/,$(R11_RTL))" \
	  do-equivalence

R11_CHECKS := $(R11)/checks
R11_CHECKS_FLOW = $(call R11_FLOW,flow) -f $(CURDIR)/scripts/checks.mk NUM_CORES=4 CHECKS_DIR=$(CURDIR)/$(R11_CHECKS) \
  CHECKED_DEF=$(CURDIR)/$(R11_RESULTS)/6_final.def CHECKED_GDS=$(CURDIR)/$(R11_RESULTS)/6_final.gds \
  CHECKED_RTL=$(CURDIR)/$(R11_SRC)/rtl CHECKED_PARASITICS=$(CURDIR)/build/signoff/kiruna_drs-1.1/parasitics \
  CHECKED_FLOORPLAN_LOG=$(CURDIR)/$(BUILD)/logs/2_1_floorplan.log

signoff-scripts-1.1: $(STAMPS)/r11_final.done
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(R11_CHECKS_FLOW) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff scripts of release 1.1:$$failed"; exit 1; fi; \
	echo "PASS signoff scripts of release 1.1: all $(words $(SIGNOFF_SCRIPTS))"

# the predictor against its model with the release 1.1 bench, the mutant proofs of release 1.0,
# whose units are unchanged, and the proofs of the order of a lane's frames. a landing proves the
# rule alone, since the start order takes the proof's whole time-out.
VERIFICATION_1_1_PROOFS ?= order-proof order-proof-fault

.PHONY: verification-1.1 test-verification-1.1
verification-1.1: release-1.1-sources
	@status=0; \
	$(MAKE) --no-print-directory predictor-model PREDICTOR_DESIGN=designs/kiruna_drs-1.1.json \
	  PREDICTOR_BENCH=$(R11_SRC)/tb VERIFICATION_DIR=$(R11)/verification || status=1; \
	$(MAKE) --no-print-directory proofs || status=1; \
	for proof in $(VERIFICATION_1_1_PROOFS); do $(MAKE) --no-print-directory $$proof || status=1; done; \
	exit $$status

test-verification-1.1:
	@$(MAKE) --no-print-directory verification-1.1 VERIFICATION_1_1_PROOFS="order-proof-rule order-proof-fault"

# pictures of the ECO'd layout: the whole die with its routing, kept in build/ since the README
# shows the current release, and the region of the new logic between the derandomizers and the
# scheduler, cut to 64 colours
R11_PICTURE_AREA := 760 330 1300 990
.PHONY: picture-1.1
picture-1.1: $(STAMPS)/r11_final.done
	$(call R11_FLOW,flow) do-r11-picture PICTURE_ROUTING=1 PICTURE_PIXELS=2400 R11_PICTURE=$(CURDIR)/$(R11)/layout.png
	$(call R11_FLOW,flow) do-r11-picture PICTURE_ROUTING=1 PICTURE_PIXELS=1600 PICTURE_AREA="$(R11_PICTURE_AREA)" \
	  R11_PICTURE=$(CURDIR)/$(R11)/layout_eco.png
	convert $(R11)/layout_eco.png -colors 64 PNG8:doc/layout_eco.png

# the views of release 1.1 against those of release 1.0, port by port. the ECO changed no port, but
# the router reroutes some nets beside the new logic, clock nets among them. a figure may move by
# less than the margin that the integration notes ask the chip to keep at the ports, because the
# views rest on estimated parasitics, and every figure that moved by more than the views' own
# tolerance against flat timing is listed.
# a pin's capacitance may move by 1% or 0.5 fF, whichever is larger, as sign-off holds rebuilt
# Liberty figures to 1% or 0.5 ps, since the router's rework can move a port's own wire.
HANDOFF_1_0 := build/handoff-1.0
VIEWS_TOLERANCE_NS := 0.1
VIEWS_LIST_NS := 0.020
VIEWS_TOLERANCE_PCT := 1
VIEWS_TOLERANCE_PF := 0.0005
compare_views = $(PYTHON_EXE) scripts/compare_views.py --new $(1) --old $(2) --name $(3) \
  --tolerance-ns $(VIEWS_TOLERANCE_NS) --list-ns $(VIEWS_LIST_NS) --tolerance-pct $(VIEWS_TOLERANCE_PCT) \
  --tolerance-pf $(VIEWS_TOLERANCE_PF)
