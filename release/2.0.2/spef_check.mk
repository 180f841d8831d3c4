# this file is read twice: by the root Makefile, which orders the sessions and the comparison, and
# by the flow's make, which gives each session the libraries of its corner.
ifndef OPENROAD_CMD

# hand-off SPEF against sign-off's own extraction of the same layout
SPEF_CHECK ?= $(R23)/spef_check
SPEF_CHECK_HANDOFF ?= build/handoff
SPEF_CHECK_NAME ?= kiruna_drs
SIGNOFF_PARASITICS ?= build/signoff/kiruna_drs-2.3/parasitics
SPEF_CHECK_MODES ?= func shift
SPEF_CHECK_CORNERS ?= slow typ fast
# the hand-off figures must lie within 0.02 ns of sign-off's, a fifth of the 0.1 ns margin that the
# integration notes ask the chip to keep at the ports
SPEF_CHECK_MARGIN_NS := 0.020
SPEF_CHECK_LIST_NS := 0.005

SPEF_CHECK_HANDOFF_SPEF_slow ?= $(SPEF_CHECK_HANDOFF)/$(SPEF_CHECK_NAME)_slow.spef
SPEF_CHECK_HANDOFF_SPEF_typ ?= $(SPEF_CHECK_HANDOFF)/$(SPEF_CHECK_NAME)_typ.spef
SPEF_CHECK_HANDOFF_SPEF_fast ?= $(SPEF_CHECK_HANDOFF)/$(SPEF_CHECK_NAME)_fast.spef

# a session is named SIDE_MODE_CORNER, with the side handoff or signoff
SPEF_CHECK_SCENES := $(foreach mode,$(SPEF_CHECK_MODES),$(SPEF_CHECK_CORNERS:%=$(mode)_%))
SPEF_CHECK_SESSIONS := $(SPEF_CHECK_SCENES:%=handoff_%) $(SPEF_CHECK_SCENES:%=signoff_%)
spef_check_part = $(word $(2),$(subst _, ,$(1)))
spef_check_spef = $(if $(filter handoff,$(call spef_check_part,$(1),1)),\
  $(SPEF_CHECK_HANDOFF_SPEF_$(call spef_check_part,$(1),3)),\
  $(wildcard $(SIGNOFF_PARASITICS)/$(call spef_check_part,$(1),3)_*.spef))
spef_check_inputs = $(SPEF_CHECK_HANDOFF)/$(SPEF_CHECK_NAME).v \
  $(SPEF_CHECK_HANDOFF)/$(SPEF_CHECK_NAME)_$(call spef_check_part,$(1),2).sdc $(call spef_check_spef,$(1))

# the hand-off files are read, never made here, because their rules would start the router. a
# session runs again when the sum of its inputs changes.
$(SPEF_CHECK)/%.sum: FORCE
	@mkdir -p $(@D)
	@spef="$(strip $(call spef_check_spef,$*))"; \
	if [ $$(echo $$spef | wc -w) -ne 1 ]; then \
	  echo "FAIL hand-off SPEF: $(if $(filter signoff_%,$*),$(words $(call spef_check_spef,$*)) SPEF files of corner $(call spef_check_part,$*,3) in $(SIGNOFF_PARASITICS),no hand-off SPEF of corner $(call spef_check_part,$*,3)), not one"; \
	  exit 1; \
	fi
	@for file in $(call spef_check_inputs,$*); do \
	  [ -f $$file ] || { echo "FAIL hand-off SPEF: no $$file"; exit 1; }; \
	done
	@sha256sum $(call spef_check_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.SECONDARY: $(SPEF_CHECK_SESSIONS:%=$(SPEF_CHECK)/%.sum)

$(SPEF_CHECK)/%.txt: $(SPEF_CHECK)/%.sum scripts/spef_port_figures.tcl
	@$(HANDOFF_PIN) $(FLOW) -f $(CURDIR)/release/2.0.2/spef_check.mk do-spef-figures \
	  SPEF_MODE=$(call spef_check_part,$*,2) SPEF_CORNER=$(call spef_check_part,$*,3) \
	  SPEF_NETLIST=$(abspath $(SPEF_CHECK_HANDOFF))/$(SPEF_CHECK_NAME).v \
	  SPEF_SDC=$(abspath $(SPEF_CHECK_HANDOFF))/$(SPEF_CHECK_NAME)_$(call spef_check_part,$*,2).sdc \
	  SPEF_FILE=$(abspath $(call spef_check_spef,$*)) SPEF_FIGURES=$(CURDIR)/$@

.PHONY: handoff-spef-check handoff-spef-check-fault handoff-spef-check-figure-fault handoff-spef-check-cases
handoff-spef-check: $(SPEF_CHECK_SESSIONS:%=$(SPEF_CHECK)/%.txt) scripts/compare_spef_figures.py
	@$(HANDOFF_PIN) $(PYTHON_EXE) scripts/compare_spef_figures.py \
	  $(foreach scene,$(SPEF_CHECK_SCENES),--scene $(subst _, ,$(scene)) \
	    $(SPEF_CHECK)/handoff_$(scene).txt $(SPEF_CHECK)/signoff_$(scene).txt) \
	  --margin-ns $(SPEF_CHECK_MARGIN_NS) --list-ns $(SPEF_CHECK_LIST_NS) --table $(SPEF_CHECK)/differences.csv

# spoiled hand-off SPEF files and figures
# a SPEF case spoils the slow corner's hand-off SPEF, and the check of func at that corner must fail
# with the failure that the case names. the figure case drops a row of the hand-off figures of func
# at the slow corner before the comparison.
SPEF_CHECK_SPEF_CASES := spef_throttle_heavier.awk spef_port_net_dropped.awk
SPEF_CHECK_FIGURE_CASE := spef_figure_dropped.sed
SPEF_CHECK_SPOILED ?= $(R23)/spef_check_cases

handoff-spef-check-fault:
	@mkdir -p $(SPEF_CHECK_SPOILED)/$(SPEF_CHECK_CASE)
	@$(call handoff_spoil,$(SPEF_CHECK_CASE),$(SPEF_CHECK_HANDOFF_SPEF_slow),$(SPEF_CHECK_SPOILED)/$(SPEF_CHECK_CASE)/$(SPEF_CHECK_NAME)_slow.spef) || \
	  { echo "FAIL $(SPEF_CHECK_CASE): changes nothing, or found no port net to change"; exit 1; }
	@$(MAKE) --no-print-directory handoff-spef-check SPEF_CHECK=$(SPEF_CHECK_SPOILED)/$(SPEF_CHECK_CASE) SPEF_CHECK_MODES=func \
	  SPEF_CHECK_CORNERS=slow SPEF_CHECK_HANDOFF_SPEF_slow=$(SPEF_CHECK_SPOILED)/$(SPEF_CHECK_CASE)/$(SPEF_CHECK_NAME)_slow.spef

handoff-spef-check-figure-fault: $(SPEF_CHECK)/handoff_func_slow.txt $(SPEF_CHECK)/signoff_func_slow.txt
	@mkdir -p $(SPEF_CHECK_SPOILED)
	@$(call handoff_spoil,$(SPEF_CHECK_FIGURE_CASE),$(SPEF_CHECK)/handoff_func_slow.txt,$(SPEF_CHECK_SPOILED)/handoff_func_slow.txt) || \
	  { echo "FAIL $(SPEF_CHECK_FIGURE_CASE): changes nothing"; exit 1; }
	@$(PYTHON_EXE) scripts/compare_spef_figures.py --scene func slow $(SPEF_CHECK_SPOILED)/handoff_func_slow.txt \
	  $(SPEF_CHECK)/signoff_func_slow.txt --margin-ns $(SPEF_CHECK_MARGIN_NS) --list-ns $(SPEF_CHECK_LIST_NS) \
	  --table $(SPEF_CHECK_SPOILED)/differences.csv

handoff-spef-check-cases:
	@mkdir -p $(SPEF_CHECK_SPOILED); failed=0; \
	for case in $(SPEF_CHECK_SPEF_CASES); do \
	  $(call handoff_must_fail,$$case,$(SPEF_CHECK_SPOILED)/$${case%.*}.log,$(MAKE) --no-print-directory handoff-spef-check-fault SPEF_CHECK_CASE=$$case); \
	done; \
	$(call handoff_must_fail,$(SPEF_CHECK_FIGURE_CASE),$(SPEF_CHECK_SPOILED)/$(SPEF_CHECK_FIGURE_CASE:.sed=.log),$(MAKE) --no-print-directory handoff-spef-check-figure-fault); \
	[ $$failed -eq 0 ]

else

# one session of the timer, on one corner's libraries
SPEF_LIBS_slow = $(SLOW_LIB_FILES)
SPEF_LIBS_typ = $(TYP_LIB_FILES)
SPEF_LIBS_fast = $(FAST_LIB_FILES)

.PHONY: do-spef-figures
do-spef-figures:
	@rm -f $(SPEF_FIGURES)
	@DESIGN_NAME=$(DESIGN_NAME) CHECKED_MODE=$(SPEF_MODE) CHECKED_CORNER=$(SPEF_CORNER) \
	  CHECKED_LIBS="$(SPEF_LIBS_$(SPEF_CORNER))" CHECKED_NETLIST=$(SPEF_NETLIST) CHECKED_SDC=$(SPEF_SDC) \
	  CHECKED_SPEF=$(SPEF_FILE) CHECKED_FIGURES=$(SPEF_FIGURES) \
	  sta -no_init -no_splash -threads 1 -exit $(PROJECT_DIR)/scripts/spef_port_figures.tcl \
	  > $(SPEF_FIGURES:.txt=.log) 2>&1; status=$$?; \
	grep -h '^FAIL\|^port figures' $(SPEF_FIGURES:.txt=.log) || \
	  echo "FAIL hand-off SPEF: the session of $(SPEF_MODE) $(SPEF_CORNER) ended with $$status, see $(SPEF_FIGURES:.txt=.log)"; \
	if [ $$status -ne 0 ] || grep -q '^FAIL' $(SPEF_FIGURES:.txt=.log) || ! grep -q '^port figures' $(SPEF_FIGURES:.txt=.log); then \
	  rm -f $(SPEF_FIGURES); exit 1; \
	fi

endif
