# this file is read twice: by the root Makefile, which orders the hand-off files and their checks,
# and by the flow's make, which runs each session of the router with the flow's own variables.

# parasitics and GDS of the hand-off
# kit: the kit's own extraction of the final DEF, as sign-off extracts it. flow: the flow's
# extraction of its own database, with which releases 1.0 to 2.0.1 were handed off.
# written: the final GDS written again without the dates of the run. copied: the final GDS as the
# flow wrote it, with its dates.
HANDOFF_EXTRACTION ?= kit
HANDOFF_GDS ?= written

ifndef OPENROAD_CMD

HANDOFF ?= build/handoff
HANDOFF_WORK ?= build/handoff_work
HANDOFF_NAME := kiruna_drs
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_CPUS ?= 12,13
HANDOFF_PIN := taskset -c $(HANDOFF_CPUS)

# layout to hand off
# the current release's layout is handed off, and another stored layout can be named with
# HANDOFF_SOURCE. only the flow's own results wait for their final stage.
HANDOFF_SOURCE ?= $(R23_RELEASE_RESULTS)
HANDOFF_STAGE := $(if $(filter $(RESULTS),$(HANDOFF_SOURCE)),$(STAMPS)/final.done) \
  $(if $(filter $(R11_RESULTS),$(HANDOFF_SOURCE)),$(STAMPS)/r11_final.done) \
  $(if $(filter $(R12_RESULTS),$(HANDOFF_SOURCE)),$(STAMPS)/r12_final.done) \
  $(if $(filter $(R20_RESULTS),$(HANDOFF_SOURCE)),$(STAMPS)/r20_final.done) \
  $(if $(filter $(R20_RELEASE_RESULTS),$(HANDOFF_SOURCE)),$(STAMPS)/r20_release.done) \
  $(if $(filter $(R21_RELEASE_RESULTS),$(HANDOFF_SOURCE)),$(STAMPS)/r21_release.done) \
  $(if $(filter $(R22_RELEASE_RESULTS),$(HANDOFF_SOURCE)),$(STAMPS)/r22_release.done) \
  $(if $(filter $(R23_RELEASE_RESULTS),$(HANDOFF_SOURCE)),$(STAMPS)/r23_release.done)
HANDOFF_LAYOUT := $(HANDOFF_STAGE) $(HANDOFF_SOURCE)/6_final.odb flow/handoff.tcl

HANDOFF_FLOW = $(HANDOFF_PIN) $(FLOW) -f $(CURDIR)/flow/handoff.mk NUM_CORES=2 \
  HANDOFF_DIR=$(CURDIR)/$(HANDOFF) HANDOFF_WORK=$(CURDIR)/$(HANDOFF_WORK) \
  HANDOFF_SOURCE=$(abspath $(HANDOFF_SOURCE)) HANDOFF_EXTRACTION=$(HANDOFF_EXTRACTION)

# views of each mode and corner
HANDOFF_SDC_func := constraints/kiruna_drs.sdc
HANDOFF_SDC_shift := constraints/kiruna_drs_shift.sdc
HANDOFF_SCENES := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(mode)_%))
HANDOFF_VIEWS := $(HANDOFF_SCENES:%=$(HANDOFF)/$(HANDOFF_NAME)_%.lib)
HANDOFF_PARASITICS := $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/parasitics/%.spef)

# capacitance of each corner against the nominal extraction, as sign-off spreads its corners
HANDOFF_CAP_SCALE_slow := 1.12
HANDOFF_CAP_SCALE_typ := 1
HANDOFF_CAP_SCALE_fast := 0.88

HANDOFF_FILES := $(HANDOFF)/$(HANDOFF_NAME).gds $(HANDOFF)/$(HANDOFF_NAME).lef \
  $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF_CORNERS:%=$(HANDOFF)/$(HANDOFF_NAME)_%.spef) \
  $(HANDOFF_MODES:%=$(HANDOFF)/$(HANDOFF_NAME)_%.sdc) $(HANDOFF_VIEWS) \
  $(HANDOFF)/$(HANDOFF_NAME)_hold.rpt
HANDOFF_CHECKS := $(HANDOFF_WORK)/check/layout.pass $(HANDOFF_SCENES:%=$(HANDOFF_WORK)/check/%.pass) \
  $(HANDOFF_WORK)/check/hold.pass $(if $(filter written,$(HANDOFF_GDS)),$(HANDOFF_WORK)/check/gds.pass) \
  $(if $(HANDOFF_DIGESTS),$(HANDOFF_WORK)/check/digests.pass)

ifeq ($(HANDOFF_EXTRACTION),kit)

# abstract and netlist, and the kit's extraction of the final DEF
$(HANDOFF)/$(HANDOFF_NAME).lef $(HANDOFF)/$(HANDOFF_NAME).v &: $(HANDOFF_LAYOUT)
	$(HANDOFF_FLOW) do-handoff-layout

$(HANDOFF_WORK)/parasitics/nominal.spef: $(HANDOFF_STAGE) $(HANDOFF_SOURCE)/6_final.def \
    flow/handoff_parasitics.tcl
	$(HANDOFF_FLOW) do-handoff-parasitics

else ifeq ($(HANDOFF_EXTRACTION),flow)

# abstract, netlist and nominal extraction
$(HANDOFF)/$(HANDOFF_NAME).lef $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF_WORK)/parasitics/nominal.spef &: \
    $(HANDOFF_LAYOUT)
	$(HANDOFF_FLOW) do-handoff-layout

else
$(error HANDOFF_EXTRACTION is $(HANDOFF_EXTRACTION), not kit or flow)
endif

# the extraction stamps the time of the run into the SPEF header, and the hand-off leaves it empty
$(HANDOFF_PARASITICS): $(HANDOFF_WORK)/parasitics/%.spef: $(HANDOFF_WORK)/parasitics/nominal.spef
	@grep -q '^\*C_UNIT 1 PF$$' $< || { echo "FAIL hand-off: no unit line '*C_UNIT 1 PF' in $<"; exit 1; }
	@grep -q '^\*DATE ".*"$$' $< || { echo "FAIL hand-off: no date line in $<"; exit 1; }
	$(HANDOFF_PIN) sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(HANDOFF_CAP_SCALE_$*) PF/' \
	  -e '0,/^\*DATE ".*"$$/s//*DATE ""/' $< > $@.new
	@mv $@.new $@

$(HANDOFF)/$(HANDOFF_NAME)_%.spef: $(HANDOFF_WORK)/parasitics/%.spef
	ln -f $< $@

# the driving cells are taken out of the constraints that the views are written from, because a
# timing model can count a port's driver into every arc.
$(HANDOFF_WORK)/%_views.sdc: $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(HANDOFF_SDC_$*) > $@
	@if grep -n 'driving_cell' $@; then echo "FAIL hand-off: $@ still sets a driving cell"; rm $@; exit 1; fi

$(HANDOFF_VIEWS): $(HANDOFF)/$(HANDOFF_NAME)_%.lib: $(HANDOFF_LAYOUT) $(HANDOFF_PARASITICS) \
    $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%_views.sdc)
	$(HANDOFF_FLOW) do-handoff-view HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*))

# constraints of each mode, as the router reads them at the slow corner
$(HANDOFF_MODES:%=$(HANDOFF)/$(HANDOFF_NAME)_%.sdc): $(HANDOFF)/$(HANDOFF_NAME)_%.sdc: $(HANDOFF_LAYOUT) \
    $(HANDOFF_WORK)/parasitics/slow.spef $(HANDOFF_SDC_func) $(HANDOFF_SDC_shift)
	$(HANDOFF_FLOW) do-handoff-constraints HANDOFF_MODE=$* HANDOFF_CORNER=slow

ifeq ($(HANDOFF_GDS),written)
$(HANDOFF)/$(HANDOFF_NAME).gds: $(HANDOFF_STAGE) $(HANDOFF_SOURCE)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	$(HANDOFF_PIN) $(PYTHON_EXE) scripts/handoff_gds.py write $(HANDOFF_SOURCE)/6_final.gds $@.new
	@mv $@.new $@
else ifeq ($(HANDOFF_GDS),copied)
$(HANDOFF)/$(HANDOFF_NAME).gds: $(HANDOFF_STAGE) $(HANDOFF_SOURCE)/6_final.gds
	@mkdir -p $(@D)
	cp $(HANDOFF_SOURCE)/6_final.gds $@.new
	@mv $@.new $@
else
$(error HANDOFF_GDS is $(HANDOFF_GDS), not written or copied)
endif

# hold report on the same parasitics as the views
# on the kit's parasitics the rows are timed by OpenROAD itself, as sign-off times them, because the
# router's own timer read the hold of s_axi_rdata[26] in shift at fast 0.088 ns below sign-off's on
# the same parasitics (tools/README.rst)
HANDOFF_HOLD_TIMER = $(if $(filter kit,$(HANDOFF_EXTRACTION)),OPENROAD_EXE=$(shell command -v openroad))
$(HANDOFF)/$(HANDOFF_NAME)_hold.rpt: $(HANDOFF_STAGE) $(HANDOFF_SOURCE)/6_final.def $(HANDOFF_PARASITICS) \
    scripts/checks.mk scripts/hold_share.tcl scripts/hold_pairs.tcl flow/handoff.tcl $(HANDOFF_SDC_func) \
    $(HANDOFF_SDC_shift)
	@mkdir -p $(HANDOFF_WORK)/hold $(@D)
	@rm -f $(HANDOFF_WORK)/hold/$(HANDOFF_NAME)_hold.rpt
	-$(HANDOFF_PIN) $(FLOW) -f $(CURDIR)/scripts/checks.mk NUM_CORES=2 CHECKS_DIR=$(CURDIR)/$(HANDOFF_WORK)/hold \
	  CHECKED_DEF=$(abspath $(HANDOFF_SOURCE))/6_final.def CHECKED_PARASITICS=$(CURDIR)/$(HANDOFF_WORK)/parasitics \
	  $(HANDOFF_HOLD_TIMER) check-hold-share > $(HANDOFF_WORK)/hold/run.log 2>&1
	$(HANDOFF_FLOW) do-handoff-hold-report HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_CAP_SCALES="$(foreach corner,$(HANDOFF_CORNERS),$(corner) $(HANDOFF_CAP_SCALE_$(corner)))"

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS

# checks of the hand-off
# each check leaves its PASS line behind, so that a check that failed runs again.
$(HANDOFF_WORK)/check/layout.pass: $(HANDOFF)/$(HANDOFF_NAME).lef $(HANDOFF)/$(HANDOFF_NAME).gds \
    $(HANDOFF_SOURCE)/6_final.def scripts/check_handoff_layout.py
	@mkdir -p $(@D)
	@$(HANDOFF_PIN) $(PYTHON_EXE) scripts/check_handoff_layout.py --lef $(HANDOFF)/$(HANDOFF_NAME).lef \
	  --def $(HANDOFF_SOURCE)/6_final.def --gds $(HANDOFF)/$(HANDOFF_NAME).gds --top $(HANDOFF_NAME) \
	  > $(@:.pass=.log) 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(@:.pass=.log) || echo "FAIL hand-off layout: the check ended with $$status, see $(@:.pass=.log)"; \
	[ $$status -eq 0 ] && grep '^PASS' $(@:.pass=.log) > $@.new && mv $@.new $@

$(HANDOFF_SCENES:%=$(HANDOFF_WORK)/check/%.pass): $(HANDOFF_WORK)/check/%.pass: $(HANDOFF)/$(HANDOFF_NAME)_%.lib \
    $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF_PARASITICS) scripts/check_handoff_views.tcl
	@$(HANDOFF_FLOW) do-handoff-check-view HANDOFF_MODE=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_CORNER=$(word 2,$(subst _, ,$*))

# the hand-off GDS against the final GDS of the flow, cell by cell and shape by shape
$(HANDOFF_WORK)/check/gds.pass: $(HANDOFF)/$(HANDOFF_NAME).gds $(HANDOFF_SOURCE)/6_final.gds scripts/handoff_gds.py
	@mkdir -p $(@D)
	@$(HANDOFF_PIN) $(PYTHON_EXE) scripts/handoff_gds.py compare $(HANDOFF)/$(HANDOFF_NAME).gds \
	  $(HANDOFF_SOURCE)/6_final.gds > $(@:.pass=.log) 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(@:.pass=.log) || echo "FAIL hand-off GDS: the check ended with $$status, see $(@:.pass=.log)"; \
	[ $$status -eq 0 ] && grep '^PASS' $(@:.pass=.log) > $@.new && mv $@.new $@

# the digests of the hand-off files against the release's committed list
$(HANDOFF_WORK)/check/digests.pass: $(HANDOFF)/SHA256SUMS $(HANDOFF_DIGESTS)
	@mkdir -p $(@D)
	@$(call handoff_digests,$(HANDOFF)/SHA256SUMS,$(HANDOFF_DIGESTS)) > $(@:.pass=.log) 2>&1; status=$$?; \
	cat $(@:.pass=.log); [ $$status -eq 0 ] && grep '^PASS' $(@:.pass=.log) > $@.new && mv $@.new $@

# $(call handoff_digests,SUMS,LIST) compares the digests of a build with a committed list, in a
# shell of its own
handoff_digests = ( if [ ! -s $(2) ]; then echo "FAIL hand-off digests: no list $(2)"; exit 1; fi; \
  if grep -v '^\#' $(2) | cmp -s - $(1); then \
    echo "PASS hand-off digests: $$(wc -l < $(1)) files equal to $(2)"; \
  else \
    echo "FAIL hand-off digests: $(1) differs from $(2)"; grep -v '^\#' $(2) | diff - $(1); exit 1; \
  fi )

# the hold report is delivered whatever it finds, and its verdict is a check of the hand-off
$(HANDOFF_WORK)/check/hold.pass: $(HANDOFF)/$(HANDOFF_NAME)_hold.rpt
	@mkdir -p $(@D)
	@grep -h '^PASS hold share\|^FAIL' $< || echo "FAIL hand-off: no verdict in $<"
	@! grep -q '^FAIL' $< && grep '^PASS hold share' $< > $@.new && mv $@.new $@

# spoiled inputs
# each case names in its first line the failure that its check must report.
HANDOFF_CASES := tests/cases/handoff
HANDOFF_SPOILED := $(HANDOFF_WORK)/cases

# $(call handoff_spoil,CASE,ORIGINAL,COPY) applies a sed, awk or python case and fails when it
# changes nothing
handoff_spoil = case $(1) in *.awk) awk -f $(HANDOFF_CASES)/$(1) $(2) > $(3);; \
  *.py) $(PYTHON_EXE) $(HANDOFF_CASES)/$(1) $(2) $(3);; \
  *) sed -E -f $(HANDOFF_CASES)/$(1) $(2) > $(3);; esac && ! cmp -s $(2) $(3)

# $(call handoff_must_fail,CASE,LOG,COMMAND) runs a check on a spoiled copy and counts a pass, or
# a failure other than the one that the case names, against it
handoff_must_fail = expected=$$(sed -n '1s/^\# fails with: //p' $(HANDOFF_CASES)/$(1)); \
  if $(3) > $(2) 2>&1; then echo "$(1): the check passed a spoiled input"; failed=1; \
  elif grep -q "^FAIL.*$$expected" $(2); then echo "$(1): fails as it must"; grep -h '^FAIL' $(2); \
  else echo "$(1): fails, but not with '$$expected'"; grep -h '^FAIL' $(2); failed=1; fi

# a view case names the view that it spoils and the corner that it is checked at
HANDOFF_VIEW_CASES := view_slow_as_fast.sed:func_slow:fast view_hold_shifted.awk:func_fast:fast

.PHONY: handoff-cases
handoff-cases: $(HANDOFF)/$(HANDOFF_NAME).lef $(HANDOFF)/$(HANDOFF_NAME)_func_slow.lib \
    $(HANDOFF)/$(HANDOFF_NAME)_func_fast.lib $(HANDOFF)/$(HANDOFF_NAME).v $(HANDOFF_PARASITICS) \
    $(HANDOFF_MODES:%=$(HANDOFF_WORK)/%_views.sdc) $(HANDOFF)/$(HANDOFF_NAME)_hold.rpt \
    $(HANDOFF)/$(HANDOFF_NAME).gds $(HANDOFF)/SHA256SUMS
	@rm -rf $(HANDOFF_SPOILED); mkdir -p $(HANDOFF_SPOILED); failed=0; \
	for case in lef_size_rounded.sed lef_pin_renamed.sed; do \
	  copy=$(HANDOFF_SPOILED)/$${case%.sed}.lef; \
	  if $(call handoff_spoil,$$case,$(HANDOFF)/$(HANDOFF_NAME).lef,$$copy); then \
	    $(call handoff_must_fail,$$case,$${copy%.lef}.log,$(HANDOFF_PIN) $(PYTHON_EXE) scripts/check_handoff_layout.py \
	      --lef $$copy --def $(HANDOFF_SOURCE)/6_final.def --top $(HANDOFF_NAME)); \
	  else echo "$$case: changes nothing"; failed=1; fi; \
	done; \
	for entry in $(HANDOFF_VIEW_CASES); do \
	  case=$${entry%%:*}; scene=$${entry#*:}; scene=$${scene%:*}; corner=$${entry##*:}; \
	  copy=$(CURDIR)/$(HANDOFF_SPOILED)/$${case%.*}.lib; \
	  if $(call handoff_spoil,$$case,$(HANDOFF)/$(HANDOFF_NAME)_$$scene.lib,$$copy); then \
	    $(call handoff_must_fail,$$case,$${copy%.lib}.log,$(HANDOFF_FLOW) do-handoff-check-view \
	      HANDOFF_MODE=$${scene%_*} HANDOFF_CORNER=$$corner HANDOFF_CHECKED_VIEW=$$copy \
	      HANDOFF_CHECK_DIR=$(CURDIR)/$(HANDOFF_SPOILED)/$${case%.*}); \
	  else echo "$$case: changes nothing"; failed=1; fi; \
	done; \
	case=view_sdc_reads_slow.sed; copy=$(CURDIR)/$(HANDOFF_SPOILED)/view_sdc_reads_slow.sdc; \
	if $(call handoff_spoil,$$case,$(HANDOFF_WORK)/func_views.sdc,$$copy); then \
	  $(call handoff_must_fail,$$case,$${copy%.sdc}.log,$(HANDOFF_FLOW) do-handoff-view HANDOFF_MODE=func \
	    HANDOFF_CORNER=fast HANDOFF_VIEW_SDC=$$copy HANDOFF_DIR=$(CURDIR)/$(HANDOFF_SPOILED) \
	    HANDOFF_LOGS=$(CURDIR)/$(HANDOFF_SPOILED)); \
	else echo "$$case: changes nothing"; failed=1; fi; \
	case=hold_rows_estimated.sed; copy=$(CURDIR)/$(HANDOFF_SPOILED)/hold_rows_estimated.rpt; \
	if $(call handoff_spoil,$$case,$(HANDOFF_WORK)/hold/$(HANDOFF_NAME)_hold.rpt,$$copy); then \
	  $(call handoff_must_fail,$$case,$${copy%.rpt}.log,$(HANDOFF_FLOW) do-handoff-hold-report \
	    HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_HOLD_ROWS=$$copy \
	    HANDOFF_HOLD_REPORT=$${copy%.rpt}_delivered.rpt HANDOFF_LOGS=$(CURDIR)/$(HANDOFF_SPOILED)); \
	else echo "$$case: changes nothing"; failed=1; fi; \
	if [ "$(HANDOFF_GDS)" = written ]; then \
	  case=gds_box_moved.py; copy=$(CURDIR)/$(HANDOFF_SPOILED)/gds_box_moved.gds; \
	  if $(call handoff_spoil,$$case,$(HANDOFF)/$(HANDOFF_NAME).gds,$$copy); then \
	    $(call handoff_must_fail,$$case,$${copy%.gds}.log,$(HANDOFF_PIN) $(PYTHON_EXE) scripts/handoff_gds.py compare \
	      $$copy $(HANDOFF_SOURCE)/6_final.gds); \
	  else echo "$$case: changes nothing"; failed=1; fi; \
	fi; \
	if [ -n "$(HANDOFF_DIGESTS)" ]; then \
	  case=digests_gds_changed.sed; copy=$(CURDIR)/$(HANDOFF_SPOILED)/digests_gds_changed.sha256; \
	  if $(call handoff_spoil,$$case,$(HANDOFF_DIGESTS),$$copy); then \
	    $(call handoff_must_fail,$$case,$${copy%.sha256}.log,$(call handoff_digests,$(HANDOFF)/SHA256SUMS,$$copy)); \
	  else echo "$$case: changes nothing"; failed=1; fi; \
	fi; \
	[ $$failed -eq 0 ]

else

# one session of the router
HANDOFF_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LIBS_typ = $(TYP_LIB_FILES)
HANDOFF_LIBS_fast = $(FAST_LIB_FILES)
HANDOFF_SCENE = $(HANDOFF_MODE)_$(HANDOFF_CORNER)
HANDOFF_SDC_func = $(PROJECT_DIR)/constraints/kiruna_drs.sdc
HANDOFF_SDC_shift = $(PROJECT_DIR)/constraints/kiruna_drs_shift.sdc
HANDOFF_ODB = $(HANDOFF_SOURCE)/6_final.odb
HANDOFF_LOGS = $(HANDOFF_WORK)/logs

# $(call handoff_session,LOG,OUTPUTS,SETTINGS) runs handoff.tcl and takes its outputs away when it fails
handoff_session = mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_WORK)/parasitics; \
  $(3) HANDOFF_ODB=$(HANDOFF_ODB) $(OPENROAD_CMD) $(FLOW_DIR)/handoff.tcl > $(1) 2>&1 || \
  { tail -n 20 $(1); echo "FAIL hand-off: see $(1)"; rm -f $(2); exit 1; }

.PHONY: do-handoff-layout do-handoff-parasitics do-handoff-parasitics-trial do-handoff-view do-handoff-constraints do-handoff-hold-report do-handoff-check-view
HANDOFF_FLOW_SPEF = $(if $(filter flow,$(HANDOFF_EXTRACTION)),$(HANDOFF_WORK)/parasitics/nominal.spef)

do-handoff-layout:
	@$(call handoff_session,$(HANDOFF_LOGS)/layout.log,\
	  $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_FLOW_SPEF),\
	  HANDOFF_STEP=layout HANDOFF_LIBS= HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v HANDOFF_SPEF=$(HANDOFF_FLOW_SPEF))

# the kit's extraction runs in OpenROAD itself on the final DEF, as sign-off's does, because the
# router's own extractor does not reach sign-off's figures (tools/README.rst)
KIT_TECH_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

do-handoff-parasitics:
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_WORK)/parasitics
	@for file in $(KIT_TECH_LEF) $(KIT_RCX_RULES) $(HANDOFF_SOURCE)/6_final.def; do \
	  [ -f $$file ] || { echo "FAIL hand-off parasitics: no $$file"; exit 1; }; \
	done
	@HANDOFF_DEF=$(HANDOFF_SOURCE)/6_final.def KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_RCX_RULES=$(KIT_RCX_RULES) \
	  HANDOFF_SPEF=$(HANDOFF_WORK)/parasitics/nominal.spef.new \
	  openroad -no_init -no_splash -threads 1 -exit $(FLOW_DIR)/handoff_parasitics.tcl \
	  > $(HANDOFF_LOGS)/parasitics.log 2>&1 || \
	  { tail -n 20 $(HANDOFF_LOGS)/parasitics.log; echo "FAIL hand-off parasitics: see $(HANDOFF_LOGS)/parasitics.log"; \
	    rm -f $(HANDOFF_WORK)/parasitics/nominal.spef.new; exit 1; }
	@if grep -q '^FAIL\|^\[ERROR' $(HANDOFF_LOGS)/parasitics.log; then \
	  grep '^FAIL\|^\[ERROR' $(HANDOFF_LOGS)/parasitics.log; rm -f $(HANDOFF_WORK)/parasitics/nominal.spef.new; exit 1; fi
	@mv $(HANDOFF_WORK)/parasitics/nominal.spef.new $(HANDOFF_WORK)/parasitics/nominal.spef

# the same extraction by the router on its own database, as a trial against sign-off's
do-handoff-parasitics-trial:
	@mkdir -p $(dir $(HANDOFF_TRIAL_SPEF))
	@HANDOFF_ODB=$(HANDOFF_ODB) KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_RCX_RULES=$(KIT_RCX_RULES) \
	  HANDOFF_SPEF=$(HANDOFF_TRIAL_SPEF) $(OPENROAD_CMD) $(FLOW_DIR)/handoff_parasitics.tcl \
	  > $(HANDOFF_TRIAL_SPEF:.spef=.log) 2>&1 || \
	  { tail -n 20 $(HANDOFF_TRIAL_SPEF:.spef=.log); echo "FAIL hand-off parasitics trial: see $(HANDOFF_TRIAL_SPEF:.spef=.log)"; \
	    rm -f $(HANDOFF_TRIAL_SPEF); exit 1; }

HANDOFF_VIEW_SDC ?= $(HANDOFF_WORK)/$(HANDOFF_MODE)_views.sdc

do-handoff-view:
	@$(call handoff_session,$(HANDOFF_LOGS)/$(HANDOFF_SCENE).log,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_SCENE).lib,\
	  HANDOFF_STEP=timing HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_CORNER))" \
	  HANDOFF_SPEF=$(HANDOFF_WORK)/parasitics/$(HANDOFF_CORNER).spef \
	  HANDOFF_SDC=$(HANDOFF_VIEW_SDC) HANDOFF_LIBRARY=$(DESIGN_NAME)_$(HANDOFF_SCENE) \
	  HANDOFF_LIBERTY=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_SCENE).lib)

do-handoff-constraints:
	@$(call handoff_session,$(HANDOFF_LOGS)/$(HANDOFF_MODE)_constraints.log,$(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_MODE).sdc,\
	  HANDOFF_STEP=constraints HANDOFF_LIBS="$(HANDOFF_LIBS_$(HANDOFF_CORNER))" \
	  HANDOFF_SPEF=$(HANDOFF_WORK)/parasitics/$(HANDOFF_CORNER).spef HANDOFF_SDC=$(HANDOFF_SDC_$(HANDOFF_MODE)) \
	  HANDOFF_CONSTRAINTS=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_MODE).sdc)

# the delivered hold report, from the rows of every mode and corner
HANDOFF_HOLD_ROWS ?= $(HANDOFF_WORK)/hold/$(DESIGN_NAME)_hold.rpt
HANDOFF_HOLD_REPORT ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_hold.rpt

do-handoff-hold-report:
	@$(call handoff_session,$(HANDOFF_LOGS)/$(notdir $(HANDOFF_HOLD_REPORT:.rpt=.log)),$(HANDOFF_HOLD_REPORT),\
	  HANDOFF_STEP=hold HANDOFF_HOLD_ROWS=$(HANDOFF_HOLD_ROWS) HANDOFF_HOLD_REPORT=$(HANDOFF_HOLD_REPORT) \
	  HANDOFF_MODES="$(HANDOFF_MODES)" HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_CAP_SCALES="$(HANDOFF_CAP_SCALES)" HANDOFF_LIBS= HANDOFF_EXTRACTION=$(HANDOFF_EXTRACTION))

# a view against flat timing of the netlist and parasitics that it came with
HANDOFF_CHECK_DIR ?= $(HANDOFF_WORK)/check
HANDOFF_CHECKED_VIEW ?= $(HANDOFF_DIR)/$(DESIGN_NAME)_$(HANDOFF_SCENE).lib
HANDOFF_CHECK = DESIGN_NAME=$(DESIGN_NAME) CHECKED_MODE=$(HANDOFF_MODE) CHECKED_CORNER=$(HANDOFF_CORNER) \
  CHECKED_LIBS="$(HANDOFF_LIBS_$(HANDOFF_CORNER))" CHECKED_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v \
  CHECKED_SPEF=$(HANDOFF_WORK)/parasitics/$(HANDOFF_CORNER).spef CHECKED_SDC=$(HANDOFF_WORK)/$(HANDOFF_MODE)_views.sdc \
  CHECKED_FIGURES=$(HANDOFF_CHECK_DIR)/$(HANDOFF_SCENE).txt CHECKED_VIEW=$(HANDOFF_CHECKED_VIEW) \
  CHECKED_LIBRARY=$(DESIGN_NAME)_$(HANDOFF_SCENE) \
  sta -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/check_handoff_views.tcl

do-handoff-check-view:
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@CHECKED_STEP=layout $(HANDOFF_CHECK) > $(HANDOFF_CHECK_DIR)/$(HANDOFF_SCENE)_layout.log 2>&1 || \
	  { grep -h '^FAIL' $(HANDOFF_CHECK_DIR)/$(HANDOFF_SCENE)_layout.log || \
	    echo "FAIL hand-off view $(HANDOFF_MODE) $(HANDOFF_CORNER): flat timing failed, see $(HANDOFF_CHECK_DIR)"; exit 1; }
	@CHECKED_STEP=view $(HANDOFF_CHECK) > $(HANDOFF_CHECK_DIR)/$(HANDOFF_SCENE).log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(HANDOFF_CHECK_DIR)/$(HANDOFF_SCENE).log || \
	  echo "FAIL hand-off view $(HANDOFF_MODE) $(HANDOFF_CORNER): the check ended with $$status, see $(HANDOFF_CHECK_DIR)"; \
	pass=$(HANDOFF_CHECK_DIR)/$(HANDOFF_SCENE).pass; \
	[ $$status -eq 0 ] && grep '^PASS' $(HANDOFF_CHECK_DIR)/$(HANDOFF_SCENE).log > $$pass.new && mv $$pass.new $$pass

endif
