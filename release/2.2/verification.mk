# verification beyond the bench on release 2.2's RTL: the proofs and tests of release 2.0, with the
# harnesses adapted where the patch changed ports or registers

# start order
# release 2.0's harness with the uplinks on the scheduler's link_enable
ORDER_DIR_2_2 := $(R22)/order
ORDER_HARNESS_2_2 := $(ORDER_DIR_2_2)/harness

$(ORDER_HARNESS_2_2)/order_proof.sv: eco/1.1/order/order_proof.sv release/2.0.1/order/gated_harness.sed \
    release/2.2/order/link_enable.sed
	@mkdir -p $(@D)
	@sed -E -f release/2.0.1/order/gated_harness.sed $< | sed -f release/2.2/order/link_enable.sed > $@.new
	@grep -q "^    \.scan_en(1'b0),$$" $@.new && [ "$$(grep -c '^    \.link_enable(link_enable),$$' $@.new)" = 3 ] \
	  && [ "$$(grep -c '^    \.enable_seen(enable_seen\(\[[01]\]\)\?),$$' $@.new)" = 3 ] \
	  && [ "$$(grep -c 'enable_seen_sampled' $@.new)" = 2 ] && ! grep -q 'core_running' $@.new || \
	  { echo "FAIL order proof 2.2: the harness seds did not take"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(ORDER_HARNESS_2_2)/order.sby: release/2.0.1/order/order.sby
	@mkdir -p $(@D)
	@sed 's|build/release-2\.0/|$(R22)/|g' $< > $@.new
	@! grep -q 'release-2\.0' $@.new && grep -q '^$(R22)/order/harness/order_proof\.sv$$' $@.new || \
	  { echo "FAIL order proof 2.2: order.sby still names release 2.0"; rm -f $@.new; exit 1; }
	@mv $@.new $@

ORDER_INPUTS_2_2 := release-2.2-sources $(ORDER_HARNESS_2_2)/order_proof.sv $(ORDER_HARNESS_2_2)/order.sby

.PHONY: order-proof-2.2 order-proof-2.2-fault

order-proof-2.2: $(ORDER_INPUTS_2_2)
	@rm -f $(ORDER_DIR_2_2)/order-proof.status
	@{ $(MAKE) --no-print-directory order-proof ORDER_DIR=$(ORDER_DIR_2_2) ORDER_CASES=$(ORDER_HARNESS_2_2); \
	  echo $$? > $(ORDER_DIR_2_2)/order-proof.status; } | sed -u 's/^\(PASS\|FAIL\) order proof/& 2.2/'
	@status=$$(cat $(ORDER_DIR_2_2)/order-proof.status 2>/dev/null); \
	[ "$$status" = 0 ] || { [ -n "$$status" ] || echo "FAIL order proof 2.2: no status from the proof"; exit 1; }

# release 1.1's copies without the wait, on release 2.2's scheduler
order-proof-2.2-fault: $(ORDER_INPUTS_2_2)
	@mkdir -p $(ORDER_DIR_2_2)
	@status=0; \
	for task in $(ORDER_FAULTS); do \
	  copy=$${task%_rule}; scheduler=$(R22_SRC)/rtl/drs_link_scheduler.sv; \
	  sed -f $(ORDER_CASES)/$$copy.sed $$scheduler > $(ORDER_DIR_2_2)/drs_link_scheduler_$$copy.sv; \
	  if cmp -s $$scheduler $(ORDER_DIR_2_2)/drs_link_scheduler_$$copy.sv; then \
	    echo "FAIL order proof 2.2 fault, $$task: $$copy.sed changed nothing"; status=1; continue; \
	  fi; \
	  rm -rf $(ORDER_DIR_2_2)/$$task; \
	  timeout $(ORDER_TIMEOUT) sby -f -d $(ORDER_DIR_2_2)/$$task $(ORDER_HARNESS_2_2)/order.sby $$task \
	    > $(ORDER_DIR_2_2)/$$task.log 2>&1; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(ORDER_DIR_2_2)/$$task.log | tail -1); \
	  if grep -q 'DONE (FAIL' $(ORDER_DIR_2_2)/$$task.log && grep -q 'failed assertion' $(ORDER_DIR_2_2)/$$task.log \
	     && [ -f $(ORDER_DIR_2_2)/$$task/engine_0/trace.vcd ]; then \
	    echo "PASS order proof 2.2 fault, $$task: counterexample at $$(grep -h -o 'step [0-9]*' $(ORDER_DIR_2_2)/$$task.log | tail -1), $$seconds s"; \
	  elif grep -q 'DONE' $(ORDER_DIR_2_2)/$$task.log; then \
	    echo "FAIL order proof 2.2 fault, $$task: $$(grep -h 'DONE\|ERROR' $(ORDER_DIR_2_2)/$$task.log | head -2 | tr '\n' ' ')"; status=1; \
	  else \
	    echo "FAIL order proof 2.2 fault, $$task: no result within $(ORDER_TIMEOUT) s"; status=1; \
	  fi; \
	done; \
	exit $$status

# reset of the gated units
# tests/reset_proofs with the derandomizer, predictor and scheduler harnesses adapted to the new ports
# and registers. the spoiled cases of release 2.0 take on release 2.2's text unchanged.
RESET_PROOFS_DIR_2_2 := $(R22)/reset_proofs
RESET_PROOFS_HARNESS_2_2 := $(RESET_PROOFS_DIR_2_2)/harness
RESET_PROOFS_ADAPTED_2_2 := derandomizer predictor link_scheduler
RESET_PROOFS_JOBS_2_2 ?= 2

reset_proofs_2_2_claim_derandomizer := the write, completed, base and read pointers and the awake flag
reset_proofs_2_2_claim_predictor := the occupancies, committed words, queue level, reserve machine, over, throttle and the awake flag
reset_proofs_2_2_claim_link_scheduler := the sequence, frame, word, pointer, credit, sampled uplink and port registers, link_enable and the awake flag
reset_proofs_2_2_claim = $(or $(reset_proofs_2_2_claim_$(1)),$(reset_proofs_claim_$(1)))

$(RESET_PROOFS_HARNESS_2_2)/reset_proofs.sby: $(wildcard tests/reset_proofs/*.sv tests/reset_proofs/*.v) \
    tests/reset_proofs/reset_proofs.sby $(addprefix release/2.2/reset_proofs/,$(addsuffix .sed,$(RESET_PROOFS_ADAPTED_2_2)))
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp tests/reset_proofs/*.sv tests/reset_proofs/*.v $(@D)/
	@for unit in $(RESET_PROOFS_ADAPTED_2_2); do \
	  sed -f release/2.2/reset_proofs/$$unit.sed tests/reset_proofs/$${unit}_proof.sv > $(@D)/$${unit}_proof.sv; \
	  if cmp -s tests/reset_proofs/$${unit}_proof.sv $(@D)/$${unit}_proof.sv; then \
	    echo "FAIL reset proofs 2.2: release/2.2/reset_proofs/$$unit.sed changes nothing"; exit 1; fi; \
	done
	@cp tests/reset_proofs/reset_proofs.sby $@

# $(call reset_proofs_2_2_sources,FOLDER) copies the units, the gate model and the cut SRAMs
define reset_proofs_2_2_sources
	@test -f $(R22_SRC)/rtl/drs_pkg.sv || { echo "FAIL reset proofs 2.2: no release 2.2 RTL in $(R22_SRC)/rtl"; exit 1; }
	@rm -rf $(1)/src
	@mkdir -p $(1)/src/rtl
	@for file in $(R22_SRC)/rtl/*.sv; do \
	  case $$file in */kiruna_drs.sv) ;; *) cp $$file $(1)/src/rtl/;; esac; done
	@cp tests/clock_gate_model.v tests/gating/macro_models.v $(1)/src/rtl/
	@cd $(1)/src && ls rtl/* > files.f
endef

define reset_proofs_2_2_run
	@rm -rf $(addprefix $(1)/proof_,$(2))
	@printf '%s\n' $(2) | MAKEFLAGS= RESET_PROOFS_SOURCES=$(abspath $(1)/src) \
	  RESET_PROOFS_HARNESS=$(abspath $(RESET_PROOFS_HARNESS_2_2)) xargs -P $(RESET_PROOFS_JOBS_2_2) -I UNIT \
	  sh -c 'timeout 360 sby -f -j 1 -d $(1)/proof_UNIT $(RESET_PROOFS_HARNESS_2_2)/reset_proofs.sby UNIT > $(1)/proof_UNIT.log 2>&1' || true
endef

# as reset_proofs_summary, on the adapted harness
reset_proofs_2_2_summary = \
  folder=$(1)/proof_$(2); harness=$(RESET_PROOFS_HARNESS_2_2); verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
  low=$$(sed -n 's/.*LOW_EDGES(\([0-9]*\)).*/\1/p' $$harness/$(2)_proof.sv | head -1); \
  depth=$$(sed -n 's/^depth *//p' $$folder/config.sby 2>/dev/null | tail -1); \
  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$folder/logfile.txt 2>/dev/null | tail -1); \
  window="from clock edge 2 after the pin falls to edge $$(($${low:-0} + 3)), the first after the domain reset rises (pin low at $${low:-?} edges)"; \
  if [ -z "$$low" ] || [ -z "$$depth" ] || [ "$$depth" -ne $$((2 * low + 5)) ]; then \
    echo "FAIL reset proof 2.2 $(2): depth $${depth:-?} does not end at the window's last step (LOW_EDGES $${low:-?}), see $$folder.log"; false; \
  elif [ "$$verdict" = PASS ] && grep -q "Checking assertions in step $$((depth - 1))\.\." $$folder/logfile.txt \
      && grep -q 'Status: passed' $$folder/logfile.txt; then \
    echo "PASS reset proof 2.2 $(2): $(call reset_proofs_2_2_claim,$(2)) hold their reset values $$window, from every start state, depth $$depth steps, $${seconds} s"; \
  elif [ "$$verdict" = FAIL ]; then \
    where=$$(grep -h -m 1 'failed assertion' $$folder/logfile.txt | sed -n 's/.* at proof\/\([a-z_]*\.sv\):\([0-9]*\)\..* step \([0-9]*\)$$/\1 \2 \3/p'); \
    set -- $$where; assertion=$$(sed -n "$${2:-0}p" $$harness/$${1:-none} 2>/dev/null | sed 's/^ *assert (\(.*\));$$/\1/'); \
    echo "FAIL reset proof 2.2 $(2): counterexample, $${assertion:-an assertion} fails at $${1:-?}:$${2:-?} in step $${3:-?} (clock edge $$((($${3:-0} + 1) / 2))), $${seconds} s"; false; \
  else \
    echo "FAIL reset proof 2.2 $(2): $${verdict:-no result} (time-out, error or no run), see $$folder.log"; false; \
  fi

# $(call reset_proofs_2_2_spoil,UNIT) writes the unit's spoiled file into the fault copy, and marks the
# unit when its case is missing or changes nothing
define reset_proofs_2_2_spoil
	@sed -f tests/cases/reset_proofs/$(1).sed $(R22_SRC)/rtl/$(reset_proofs_file_$(1)) \
	  > $(RESET_PROOFS_DIR_2_2)/fault/src/rtl/$(reset_proofs_file_$(1)) 2> $(RESET_PROOFS_DIR_2_2)/fault/unspoiled_$(1) && \
	  ! cmp -s $(R22_SRC)/rtl/$(reset_proofs_file_$(1)) $(RESET_PROOFS_DIR_2_2)/fault/src/rtl/$(reset_proofs_file_$(1)) && \
	  rm $(RESET_PROOFS_DIR_2_2)/fault/unspoiled_$(1) || true

endef

.PHONY: reset-proofs-2.2 reset-proofs-2.2-fault

reset-proofs-2.2: release-2.2-sources $(RESET_PROOFS_HARNESS_2_2)/reset_proofs.sby
	$(call reset_proofs_2_2_sources,$(RESET_PROOFS_DIR_2_2))
	$(call reset_proofs_2_2_run,$(RESET_PROOFS_DIR_2_2),$(RESET_PROOFS_UNITS))
	@status=0; \
	$(foreach unit,$(RESET_PROOFS_UNITS),{ $(call reset_proofs_2_2_summary,$(RESET_PROOFS_DIR_2_2),$(unit)); } || status=1;) \
	exit $$status

reset-proofs-2.2-fault: release-2.2-sources $(RESET_PROOFS_HARNESS_2_2)/reset_proofs.sby
	@rm -rf $(RESET_PROOFS_DIR_2_2)/fault
	$(call reset_proofs_2_2_sources,$(RESET_PROOFS_DIR_2_2)/fault)
	$(foreach unit,$(RESET_PROOFS_FAULT_UNITS),$(call reset_proofs_2_2_spoil,$(unit)))
	$(call reset_proofs_2_2_run,$(RESET_PROOFS_DIR_2_2)/fault,$(RESET_PROOFS_FAULT_UNITS))
	@status=0; \
	$(foreach unit,$(RESET_PROOFS_FAULT_UNITS),\
	  if [ -f $(RESET_PROOFS_DIR_2_2)/fault/unspoiled_$(unit) ]; then \
	    echo "FAIL reset proof 2.2 fault $(unit): tests/cases/reset_proofs/$(unit).sed is missing or changes nothing in $(reset_proofs_file_$(unit))"; status=1; \
	  elif verdict=$$( $(call reset_proofs_2_2_summary,$(RESET_PROOFS_DIR_2_2)/fault,$(unit)) ); \
	     [ "$${verdict#FAIL reset proof 2.2 $(unit): counterexample}" != "$$verdict" ]; then \
	    echo "PASS reset proof 2.2 fault $(unit): $${verdict#FAIL reset proof 2.2 $(unit): }"; \
	  else \
	    echo "FAIL reset proof 2.2 fault $(unit): the spoiled copy gave $$verdict"; status=1; \
	  fi;) \
	exit $$status

# reset held from the first clock edge
# release 2.0's cases take on release 2.2's text unchanged
RESET_START_DIR_2_2 := $(R22)/reset_start
RESET_START_2_2 = $(MAKE) --no-print-directory RESET_START_RTL="$(sort $(wildcard $(R22_SRC)/rtl/*.sv))" \
  RESET_START_DIR=$(RESET_START_DIR_2_2)

.PHONY: reset-start-2.2 reset-start-2.2-fault
reset-start-2.2: release-2.2-sources
	@$(RESET_START_2_2) reset-start-rtl

reset-start-2.2-fault: release-2.2-sources
	@$(RESET_START_2_2) reset-start-fault

# predictor against its model
# every run of the design description on release 2.2's RTL with the probe, until release 2.2 has a
# bench of its own
PREDICTOR_DESIGN_2_2 ?= designs/kiruna_drs-2.2.json
PREDICTOR_BENCH_2_2 ?= $(R22_SRC)/tb
PREDICTOR_BENCH_SOURCES_2_2 ?= release-2.2-bench

.PHONY: predictor-model-2.2
predictor-model-2.2: release-2.2-sources $(PREDICTOR_BENCH_SOURCES_2_2)
	@$(MAKE) --no-print-directory predictor-model PREDICTOR_DESIGN=$(PREDICTOR_DESIGN_2_2) \
	  PREDICTOR_BENCH=$(PREDICTOR_BENCH_2_2) PREDICTOR_RTL="$(R22_RTL)" VERIFICATION_DIR=$(R22)/predictor_model

# gated units against release 1.1's function
# release 2.2 keeps release 1.1's function in every unit outside the mended parts, so the comparison
# stands with three harnesses adapted: the derandomizer without room, the predictor's new registers
# held to their ungated values, and release 1.1's scheduler behind release 2.2's link enable
GATING_DIR_2_2 := $(R22)/gating
GATING_HARNESS_2_2 := $(GATING_DIR_2_2)/harness
GATING_ADAPTED_2_2 := derandomizer predictor link_scheduler
GATING_JOBS_2_2 ?= 2

gating_2_2_claim_derandomizer := every output, SRAM pin and register equal, release 1.1's room aside
gating_2_2_claim_predictor := release 1.1's outputs and registers equal, occupancy and level included, and the committed words equal their ungated values
gating_2_2_claim_link_scheduler := outputs equal but tx_reset_seen, frame buffer address and data while written, with release 1.1's uplink state gated by link_enable
gating_2_2_claim = $(or $(gating_2_2_claim_$(1)),$(gating_claim_$(1)))

$(GATING_HARNESS_2_2)/gating.sby: $(wildcard tests/gating/*.sv tests/gating/*.v) tests/gating/gating.sby \
    $(addprefix release/2.2/gating/,$(addsuffix .sed,$(GATING_ADAPTED_2_2)))
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp tests/gating/*.sv tests/gating/*.v $(@D)/
	@for unit in $(GATING_ADAPTED_2_2); do \
	  sed -f release/2.2/gating/$$unit.sed tests/gating/$${unit}_proof.sv > $(@D)/$${unit}_proof.sv; \
	  if cmp -s tests/gating/$${unit}_proof.sv $(@D)/$${unit}_proof.sv; then \
	    echo "FAIL gating proofs 2.2: release/2.2/gating/$$unit.sed changes nothing"; exit 1; fi; \
	done
	@cp tests/gating/gating.sby $@

# $(call gating_2_2_sources,FOLDER) puts release 1.1's RTL, renamed as gating_sources does, beside
# release 2.2's
define gating_2_2_sources
	@test -f $(GATING_BASE_RTL)/drs_pkg.sv || { echo "FAIL gating proofs 2.2: no release 1.1 RTL in $(GATING_BASE_RTL)"; exit 1; }
	@test -f $(R22_SRC)/rtl/drs_pkg.sv || { echo "FAIL gating proofs 2.2: no release 2.2 RTL in $(R22_SRC)/rtl"; exit 1; }
	@rm -rf $(1)/src
	@mkdir -p $(1)/src/old $(1)/src/new
	@sed -n 's/^\(module\|package\) \([a-z0-9_]*\).*/s\/\\b\2\\b\/\2_1_1\/g/p' $(GATING_BASE_RTL)/*.sv > $(1)/src/rename.sed
	@for file in $(GATING_BASE_RTL)/*.sv; do sed -f $(1)/src/rename.sed $$file > $(1)/src/old/$$(basename $$file); done
	@cp $(R22_SRC)/rtl/*.sv $(1)/src/new/
	@cd $(1)/src && { ls old/*.sv new/*.sv | grep -v '/kiruna_drs.sv$$'; echo proof/proof_reset.sv; \
	  echo proof/macro_models.v; echo clock_gate_model.v; } > files.f
endef

define gating_2_2_run
	@rm -rf $(addprefix $(1)/proof_,$(2))
	@printf '%s\n' $(2) | MAKEFLAGS= GATING_SOURCES=$(abspath $(1)/src) GATING_HARNESS=$(abspath $(GATING_HARNESS_2_2)) \
	  GATING_CLOCK_GATE_MODEL=$(CURDIR)/tests/clock_gate_model.v xargs -P $(GATING_JOBS_2_2) -I UNIT \
	  sh -c 'timeout 1200 sby -f -j 1 -d $(1)/proof_UNIT $(GATING_HARNESS_2_2)/gating.sby UNIT > $(1)/proof_UNIT.log 2>&1' || true
endef

# as gating_summary, with release 2.2's claims
gating_2_2_summary = \
  folder=$(1)/proof_$(2); verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
  depth=$$(sed -n 's/^depth *//p' $$folder/config.sby 2>/dev/null | tail -1); \
  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$folder/logfile.txt 2>/dev/null | tail -1); \
  if [ "$$verdict" = PASS ] && grep -q 'successful proof by k-induction' $$folder/logfile.txt; then \
    echo "PASS gating 2.2 $(2): $(call gating_2_2_claim,$(2)), k-induction at depth $$depth steps ($$((depth / 2)) clock cycles), $${seconds} s"; \
  elif [ "$$verdict" = FAIL ]; then \
    echo "FAIL gating 2.2 $(2): counterexample, $$(grep -h 'failed assertion' $$folder/logfile.txt | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')$$(grep -h 'counterexample trace' $$folder/logfile.txt | head -1 | sed 's/.*summary: *//')"; false; \
  elif [ "$$verdict" = UNKNOWN ]; then \
    echo "FAIL gating 2.2 $(2): undecided, induction failed at depth $$depth with no counterexample from reset, $$(grep -h 'failed assertion' $$folder/logfile.txt | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')"; false; \
  else \
    echo "FAIL gating 2.2 $(2): $${verdict:-no result} (time-out, error or no run), see $$folder.log"; false; \
  fi

define gating_2_2_spoil
	@sed -f tests/cases/gating/$(1).sed $(R22_SRC)/rtl/$(gating_file_$(1)) > $(GATING_DIR_2_2)/fault/src/new/$(gating_file_$(1))
	@if cmp -s $(R22_SRC)/rtl/$(gating_file_$(1)) $(GATING_DIR_2_2)/fault/src/new/$(gating_file_$(1)); then \
	  echo "FAIL gating 2.2 fault $(1): tests/cases/gating/$(1).sed changes nothing in $(gating_file_$(1))"; exit 1; fi

endef

.PHONY: gating-proofs-2.2 gating-proofs-2.2-fault

gating-proofs-2.2 gating-proofs-2.2-fault: release-2.2-sources release-1.1-sources $(GATING_HARNESS_2_2)/gating.sby

gating-proofs-2.2:
	$(call gating_2_2_sources,$(GATING_DIR_2_2))
	$(call gating_2_2_run,$(GATING_DIR_2_2),$(GATING_UNITS))
	@status=0; \
	$(foreach unit,$(GATING_UNITS),{ $(call gating_2_2_summary,$(GATING_DIR_2_2),$(unit)); } || status=1;) \
	exit $$status

# release 2.0's cases take on release 2.2's text unchanged
gating-proofs-2.2-fault:
	$(call gating_2_2_sources,$(GATING_DIR_2_2)/fault)
	$(foreach unit,$(GATING_FAULT_UNITS),$(call gating_2_2_spoil,$(unit)))
	$(call gating_2_2_run,$(GATING_DIR_2_2)/fault,$(GATING_FAULT_UNITS))
	@status=0; \
	$(foreach unit,$(GATING_FAULT_UNITS),\
	  if verdict=$$( $(call gating_2_2_summary,$(GATING_DIR_2_2)/fault,$(unit)) ); \
	     [ "$${verdict#FAIL gating 2.2 $(unit): counterexample}" != "$$verdict" ]; then \
	    echo "PASS gating 2.2 fault $(unit): $${verdict#FAIL gating 2.2 $(unit): }"; \
	  else \
	    echo "FAIL gating 2.2 fault $(unit): the spoiled copy gave $$verdict"; status=1; \
	  fi;) \
	exit $$status

# proofs of the mended units
# $(call proofs_2_2_prove,LABEL,SBY,FOLDER,TASKS,ENVIRONMENT) runs each task by k-induction, and passes
# only a task that the induction proved
define proofs_2_2_prove
	@mkdir -p $(3)
	@status=0; \
	for task in $(4); do \
	  rm -rf $(3)/$$task; \
	  $(5) timeout $(PROOFS_2_2_TIMEOUT) sby -f -j 1 -d $(3)/$$task $(2) $$task > $(3)/$$task.log 2>&1; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(3)/$$task.log | tail -1); \
	  if grep -q 'DONE (PASS' $(3)/$$task.log && grep -q 'successful proof by k-induction' $(3)/$$task.log; then \
	    echo "PASS $(1), $$task: k-induction, $$seconds s"; \
	  elif grep -q 'DONE' $(3)/$$task.log; then \
	    echo "FAIL $(1), $$task: $$(grep -h 'failed assertion\|DONE\|ERROR' $(3)/$$task.log | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')"; status=1; \
	  else \
	    echo "FAIL $(1), $$task: no result within $(PROOFS_2_2_TIMEOUT) s"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

# $(call proofs_2_2_faults,LABEL,SBY,FOLDER,CASES,ENVIRONMENT) writes, for each case SED:FILE:TASK, a copy
# of FILE spoiled by the sed beside the SBY file into FOLDER as FILE_SED, and runs TASK on it, which must
# end in a counterexample
define proofs_2_2_faults
	@mkdir -p $(3)
	@status=0; \
	for case in $(4); do \
	  copy=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; task=$${rest#*:}; source=$(R22_SRC)/rtl/$$file; \
	  sed -f $(dir $(2))$$copy.sed $$source > $(3)/$${file%.sv}_$$copy.sv; \
	  if cmp -s $$source $(3)/$${file%.sv}_$$copy.sv; then \
	    echo "FAIL $(1) fault, $$task: $$copy.sed changed nothing"; status=1; continue; \
	  fi; \
	  rm -rf $(3)/$$task; \
	  $(5) timeout $(PROOFS_2_2_TIMEOUT) sby -f -j 1 -d $(3)/$$task $(2) $$task > $(3)/$$task.log 2>&1; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(3)/$$task.log | tail -1); \
	  if grep -q 'DONE (FAIL' $(3)/$$task.log && grep -q 'failed assertion' $(3)/$$task.log \
	     && [ -f $(3)/$$task/engine_0/trace.vcd ]; then \
	    echo "PASS $(1) fault, $$task: counterexample at $$(grep -h -o 'step [0-9]*' $(3)/$$task.log | tail -1), $$seconds s"; \
	  elif grep -q 'DONE' $(3)/$$task.log; then \
	    echo "FAIL $(1) fault, $$task: $$(grep -h 'DONE\|ERROR' $(3)/$$task.log | head -2 | tr '\n' ' ')"; status=1; \
	  else \
	    echo "FAIL $(1) fault, $$task: no result within $(PROOFS_2_2_TIMEOUT) s"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

PROOFS_2_2_TIMEOUT ?= 1800

# receive start
# request: every request after a core reset follows an acknowledgement sampled low since the reset,
# and every rise of the request an aligned timer. pause: the path that has run through an edge stops
# once the synchronized write pointer has stood still for four cycles.
RX_START_DIR_2_2 := $(R22)/rx_start
RX_START_FAULTS_2_2 := no_wait:drs_rx_start.sv:no_wait_request no_alignment:drs_rx_start.sv:no_alignment_request \
  no_pause_check:drs_rx_start.sv:no_pause_check no_waiting_drop:drs_rx_start.sv:no_waiting_drop
RX_START_ENVIRONMENT_2_2 = RX_START_RTL=$(CURDIR)/$(R22_SRC)/rtl RX_START_CASES=$(CURDIR)/$(RX_START_DIR_2_2) \
  RX_START_HARNESS=$(CURDIR)/release/2.2/rx_start

.PHONY: rx-start-proof-2.2 rx-start-proof-2.2-fault
rx-start-proof-2.2: release-2.2-sources
	$(call proofs_2_2_prove,rx start proof 2.2,release/2.2/rx_start/rx_start.sby,$(RX_START_DIR_2_2),request pause start,$(RX_START_ENVIRONMENT_2_2))

rx-start-proof-2.2-fault: release-2.2-sources
	$(call proofs_2_2_faults,rx start proof 2.2,release/2.2/rx_start/rx_start.sby,$(RX_START_DIR_2_2),$(RX_START_FAULTS_2_2),$(RX_START_ENVIRONMENT_2_2))

# readout room
# every pop leaves each lane's charged words within its derandomizer, and the predictor's committed
# words equal the words charged at the pops less those returned and released
ROOM_DIR_2_2 := $(R22)/room
ROOM_FAULTS_2_2 := no_room_check:drs_readout.sv:no_room_check push_window:drs_occupancy_predictor.sv:push_window
ROOM_ENVIRONMENT_2_2 = ROOM_RTL=$(CURDIR)/$(R22_SRC)/rtl ROOM_CASES=$(CURDIR)/$(ROOM_DIR_2_2) \
  ROOM_HARNESS=$(CURDIR)/release/2.2/room ROOM_GATE_MODEL=$(CURDIR)/tests/clock_gate_model.v

.PHONY: room-proof-2.2 room-proof-2.2-fault
room-proof-2.2: release-2.2-sources
	$(call proofs_2_2_prove,room proof 2.2,release/2.2/room/room.sby,$(ROOM_DIR_2_2),room,$(ROOM_ENVIRONMENT_2_2))

room-proof-2.2-fault: release-2.2-sources
	$(call proofs_2_2_faults,room proof 2.2,release/2.2/room/room.sby,$(ROOM_DIR_2_2),$(ROOM_FAULTS_2_2),$(ROOM_ENVIRONMENT_2_2))

# uplink bytes after a core reset
# bounded: the frame buffers' entries and pointers have no induction here, so the run covers every
# trace of UPLINK_RESET_DEPTH core cycles from the start. the spoiled copies, one for each half of
# the mend, run with the core reset at its minimum length.
UPLINK_RESET_DIR_2_2 := $(R22)/uplink_reset
UPLINK_RESET_DEPTH := $(shell sed -n 's/^depth //p' release/2.2/uplink/uplink_reset.sby)
UPLINK_RESET_FAULTS_2_2 := sampled_only:drs_uplink_tx.sv:uplink_sampled_only \
  without_wait:drs_link_scheduler.sv:enable_without_wait
UPLINK_RESET_ENVIRONMENT_2_2 = UPLINK_RTL=$(CURDIR)/$(R22_SRC)/rtl UPLINK_CASES=$(CURDIR)/$(UPLINK_RESET_DIR_2_2) \
  UPLINK_HARNESS=$(CURDIR)/release/2.2/uplink UPLINK_GATE_MODEL=$(CURDIR)/tests/clock_gate_model.v

.PHONY: uplink-reset-proof-2.2 uplink-reset-proof-2.2-fault
uplink-reset-proof-2.2: release-2.2-sources
	@mkdir -p $(UPLINK_RESET_DIR_2_2)
	@rm -rf $(UPLINK_RESET_DIR_2_2)/fresh
	@$(UPLINK_RESET_ENVIRONMENT_2_2) timeout $(PROOFS_2_2_TIMEOUT) sby -f -j 1 -d $(UPLINK_RESET_DIR_2_2)/fresh \
	  release/2.2/uplink/uplink_reset.sby fresh > $(UPLINK_RESET_DIR_2_2)/fresh.log 2>&1; \
	log=$(UPLINK_RESET_DIR_2_2)/fresh.log; \
	seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$log | tail -1); \
	if grep -q 'DONE (PASS' $$log && grep -q 'engine_0 (abc bmc3) returned PASS' $$log; then \
	  echo "PASS uplink reset proof 2.2: every byte sent is idle or written since the last core reset, in every trace of $(UPLINK_RESET_DEPTH) core cycles, $$seconds s"; \
	elif grep -q 'DONE' $$log; then \
	  echo "FAIL uplink reset proof 2.2: $$(grep -h 'failed assertion\|DONE\|ERROR' $$log | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')"; exit 1; \
	else \
	  echo "FAIL uplink reset proof 2.2: no result within $(PROOFS_2_2_TIMEOUT) s"; exit 1; \
	fi

uplink-reset-proof-2.2-fault: release-2.2-sources
	$(call proofs_2_2_faults,uplink reset proof 2.2,release/2.2/uplink/uplink_reset.sby,$(UPLINK_RESET_DIR_2_2),$(UPLINK_RESET_FAULTS_2_2),$(UPLINK_RESET_ENVIRONMENT_2_2))
