# verification beyond the bench on release 2.3's RTL. The patch changes the receive control, the
# receive start and the top, so every check that reads one of them runs on release 2.3's sources.
# A check that reads none of them runs as in release 2.2, once its files are shown equal.

# $(call r23_unchanged,LABEL,FILES) fails unless each file of release 2.3 equals release 2.2's
r23_unchanged = for file in $(2); do \
  cmp -s $(R22_SRC)/rtl/$$file $(R23_SRC)/rtl/$$file || \
  { echo "FAIL $(1): release 2.3's $$file differs from release 2.2's"; exit 1; }; done

# predictor against its model
PREDICTOR_DESIGN_2_3 ?= designs/kiruna_drs-2.3.json
PREDICTOR_BENCH_2_3 ?= $(R23_SRC)/tb
PREDICTOR_BENCH_SOURCES_2_3 ?= release-2.3-bench

.PHONY: predictor-model-2.3
predictor-model-2.3: release-2.3-sources $(PREDICTOR_BENCH_SOURCES_2_3)
	@$(MAKE) --no-print-directory predictor-model PREDICTOR_DESIGN=$(PREDICTOR_DESIGN_2_3) \
	  PREDICTOR_BENCH=$(PREDICTOR_BENCH_2_3) PREDICTOR_RTL="$(R23_RTL)" VERIFICATION_DIR=$(R23)/predictor_model

# units that release 2.3 keeps from release 2.2
ORDER_FILES_2_3 := drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv drs_link_scheduler.sv drs_uplink_tx.sv
ROOM_FILES_2_3 := drs_pkg.sv drs_clock_gate.sv drs_readout.sv drs_occupancy_predictor.sv
UPLINK_RESET_FILES_2_3 := drs_pkg.sv drs_reset_sync.sv drs_crc16.sv drs_clock_gate.sv drs_link_scheduler.sv drs_uplink_tx.sv

.PHONY: order-proof-2.3 order-proof-2.3-fault room-proof-2.3 room-proof-2.3-fault \
  uplink-reset-proof-2.3 uplink-reset-proof-2.3-fault

order-proof-2.3 order-proof-2.3-fault room-proof-2.3 room-proof-2.3-fault uplink-reset-proof-2.3 \
  uplink-reset-proof-2.3-fault: release-2.2-sources release-2.3-sources

order-proof-2.3 order-proof-2.3-fault:
	@$(call r23_unchanged,$@,$(ORDER_FILES_2_3))
	@$(MAKE) --no-print-directory $(subst 2.3,2.2,$@)

room-proof-2.3 room-proof-2.3-fault:
	@$(call r23_unchanged,$@,$(ROOM_FILES_2_3))
	@$(MAKE) --no-print-directory $(subst 2.3,2.2,$@)

uplink-reset-proof-2.3 uplink-reset-proof-2.3-fault:
	@$(call r23_unchanged,$@,$(UPLINK_RESET_FILES_2_3))
	@$(MAKE) --no-print-directory $(subst 2.3,2.2,$@)

# reset of the gated units
# release 2.2's harnesses, with the receive group given the new word phase output
RESET_PROOFS_DIR_2_3 := $(R23)/reset_proofs
RESET_PROOFS_HARNESS_2_3 := $(RESET_PROOFS_DIR_2_3)/harness
RESET_PROOFS_ADAPTED_2_3 := $(addprefix release/2.2/reset_proofs/,$(addsuffix .sed,$(RESET_PROOFS_ADAPTED_2_2))) \
  release/2.3/reset_proofs/rx.sed
RESET_PROOFS_JOBS_2_3 ?= 2

$(RESET_PROOFS_HARNESS_2_3)/reset_proofs.sby: $(wildcard tests/reset_proofs/*.sv tests/reset_proofs/*.v) \
    tests/reset_proofs/reset_proofs.sby $(RESET_PROOFS_ADAPTED_2_3)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp tests/reset_proofs/*.sv tests/reset_proofs/*.v $(@D)/
	@for case in $(RESET_PROOFS_ADAPTED_2_3); do \
	  unit=$$(basename $$case .sed); \
	  sed -f $$case tests/reset_proofs/$${unit}_proof.sv > $(@D)/$${unit}_proof.sv; \
	  if cmp -s tests/reset_proofs/$${unit}_proof.sv $(@D)/$${unit}_proof.sv; then \
	    echo "FAIL reset proofs 2.3: $$case changes nothing"; exit 1; fi; \
	done
	@cp tests/reset_proofs/reset_proofs.sby $@

define reset_proofs_2_3_sources
	@test -f $(R23_SRC)/rtl/drs_pkg.sv || { echo "FAIL reset proofs 2.3: no release 2.3 RTL in $(R23_SRC)/rtl"; exit 1; }
	@rm -rf $(1)/src
	@mkdir -p $(1)/src/rtl
	@for file in $(R23_SRC)/rtl/*.sv; do \
	  case $$file in */kiruna_drs.sv) ;; *) cp $$file $(1)/src/rtl/;; esac; done
	@cp tests/clock_gate_model.v tests/gating/macro_models.v $(1)/src/rtl/
	@cd $(1)/src && ls rtl/* > files.f
endef

define reset_proofs_2_3_run
	@rm -rf $(addprefix $(1)/proof_,$(2))
	@printf '%s\n' $(2) | MAKEFLAGS= RESET_PROOFS_SOURCES=$(abspath $(1)/src) \
	  RESET_PROOFS_HARNESS=$(abspath $(RESET_PROOFS_HARNESS_2_3)) xargs -P $(RESET_PROOFS_JOBS_2_3) -I UNIT \
	  sh -c 'timeout 360 sby -f -j 1 -d $(1)/proof_UNIT $(RESET_PROOFS_HARNESS_2_3)/reset_proofs.sby UNIT > $(1)/proof_UNIT.log 2>&1' || true
endef

reset_proofs_2_3_summary = \
  folder=$(1)/proof_$(2); harness=$(RESET_PROOFS_HARNESS_2_3); verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
  low=$$(sed -n 's/.*LOW_EDGES(\([0-9]*\)).*/\1/p' $$harness/$(2)_proof.sv | head -1); \
  depth=$$(sed -n 's/^depth *//p' $$folder/config.sby 2>/dev/null | tail -1); \
  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$folder/logfile.txt 2>/dev/null | tail -1); \
  window="from clock edge 2 after the pin falls to edge $$(($${low:-0} + 3)), the first after the domain reset rises (pin low at $${low:-?} edges)"; \
  if [ -z "$$low" ] || [ -z "$$depth" ] || [ "$$depth" -ne $$((2 * low + 5)) ]; then \
    echo "FAIL reset proof 2.3 $(2): depth $${depth:-?} does not end at the window's last step (LOW_EDGES $${low:-?}), see $$folder.log"; false; \
  elif [ "$$verdict" = PASS ] && grep -q "Checking assertions in step $$((depth - 1))\.\." $$folder/logfile.txt \
      && grep -q 'Status: passed' $$folder/logfile.txt; then \
    echo "PASS reset proof 2.3 $(2): $(call reset_proofs_2_2_claim,$(2)) hold their reset values $$window, from every start state, depth $$depth steps, $${seconds} s"; \
  elif [ "$$verdict" = FAIL ]; then \
    where=$$(grep -h -m 1 'failed assertion' $$folder/logfile.txt | sed -n 's/.* at proof\/\([a-z_]*\.sv\):\([0-9]*\)\..* step \([0-9]*\)$$/\1 \2 \3/p'); \
    set -- $$where; assertion=$$(sed -n "$${2:-0}p" $$harness/$${1:-none} 2>/dev/null | sed 's/^ *assert (\(.*\));$$/\1/'); \
    echo "FAIL reset proof 2.3 $(2): counterexample, $${assertion:-an assertion} fails at $${1:-?}:$${2:-?} in step $${3:-?} (clock edge $$((($${3:-0} + 1) / 2))), $${seconds} s"; false; \
  else \
    echo "FAIL reset proof 2.3 $(2): $${verdict:-no result} (time-out, error or no run), see $$folder.log"; false; \
  fi

define reset_proofs_2_3_spoil
	@sed -f tests/cases/reset_proofs/$(1).sed $(R23_SRC)/rtl/$(reset_proofs_file_$(1)) \
	  > $(RESET_PROOFS_DIR_2_3)/fault/src/rtl/$(reset_proofs_file_$(1)) 2> $(RESET_PROOFS_DIR_2_3)/fault/unspoiled_$(1) && \
	  ! cmp -s $(R23_SRC)/rtl/$(reset_proofs_file_$(1)) $(RESET_PROOFS_DIR_2_3)/fault/src/rtl/$(reset_proofs_file_$(1)) && \
	  rm $(RESET_PROOFS_DIR_2_3)/fault/unspoiled_$(1) || true

endef

.PHONY: reset-proofs-2.3 reset-proofs-2.3-fault

reset-proofs-2.3: release-2.3-sources $(RESET_PROOFS_HARNESS_2_3)/reset_proofs.sby
	$(call reset_proofs_2_3_sources,$(RESET_PROOFS_DIR_2_3))
	$(call reset_proofs_2_3_run,$(RESET_PROOFS_DIR_2_3),$(RESET_PROOFS_UNITS))
	@status=0; \
	$(foreach unit,$(RESET_PROOFS_UNITS),{ $(call reset_proofs_2_3_summary,$(RESET_PROOFS_DIR_2_3),$(unit)); } || status=1;) \
	exit $$status

reset-proofs-2.3-fault: release-2.3-sources $(RESET_PROOFS_HARNESS_2_3)/reset_proofs.sby
	@rm -rf $(RESET_PROOFS_DIR_2_3)/fault
	$(call reset_proofs_2_3_sources,$(RESET_PROOFS_DIR_2_3)/fault)
	$(foreach unit,$(RESET_PROOFS_FAULT_UNITS),$(call reset_proofs_2_3_spoil,$(unit)))
	$(call reset_proofs_2_3_run,$(RESET_PROOFS_DIR_2_3)/fault,$(RESET_PROOFS_FAULT_UNITS))
	@status=0; \
	$(foreach unit,$(RESET_PROOFS_FAULT_UNITS),\
	  if [ -f $(RESET_PROOFS_DIR_2_3)/fault/unspoiled_$(unit) ]; then \
	    echo "FAIL reset proof 2.3 fault $(unit): tests/cases/reset_proofs/$(unit).sed is missing or changes nothing in $(reset_proofs_file_$(unit))"; status=1; \
	  elif verdict=$$( $(call reset_proofs_2_3_summary,$(RESET_PROOFS_DIR_2_3)/fault,$(unit)) ); \
	     [ "$${verdict#FAIL reset proof 2.3 $(unit): counterexample}" != "$$verdict" ]; then \
	    echo "PASS reset proof 2.3 fault $(unit): $${verdict#FAIL reset proof 2.3 $(unit): }"; \
	  else \
	    echo "FAIL reset proof 2.3 fault $(unit): the spoiled copy gave $$verdict"; status=1; \
	  fi;) \
	exit $$status

# gated units against release 1.1's function
# release 2.2's harnesses, with the receive group given the new word phase output, which release
# 1.1 does not have and which is not compared
GATING_DIR_2_3 := $(R23)/gating
GATING_HARNESS_2_3 := $(GATING_DIR_2_3)/harness
GATING_ADAPTED_2_3 := $(addprefix release/2.2/gating/,$(addsuffix .sed,$(GATING_ADAPTED_2_2))) release/2.3/gating/rx.sed
GATING_JOBS_2_3 ?= 2

$(GATING_HARNESS_2_3)/gating.sby: $(wildcard tests/gating/*.sv tests/gating/*.v) tests/gating/gating.sby \
    $(GATING_ADAPTED_2_3)
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@cp tests/gating/*.sv tests/gating/*.v $(@D)/
	@for case in $(GATING_ADAPTED_2_3); do \
	  unit=$$(basename $$case .sed); \
	  sed -f $$case tests/gating/$${unit}_proof.sv > $(@D)/$${unit}_proof.sv; \
	  if cmp -s tests/gating/$${unit}_proof.sv $(@D)/$${unit}_proof.sv; then \
	    echo "FAIL gating proofs 2.3: $$case changes nothing"; exit 1; fi; \
	done
	@cp tests/gating/gating.sby $@

define gating_2_3_sources
	@test -f $(GATING_BASE_RTL)/drs_pkg.sv || { echo "FAIL gating proofs 2.3: no release 1.1 RTL in $(GATING_BASE_RTL)"; exit 1; }
	@test -f $(R23_SRC)/rtl/drs_pkg.sv || { echo "FAIL gating proofs 2.3: no release 2.3 RTL in $(R23_SRC)/rtl"; exit 1; }
	@rm -rf $(1)/src
	@mkdir -p $(1)/src/old $(1)/src/new
	@sed -n 's/^\(module\|package\) \([a-z0-9_]*\).*/s\/\\b\2\\b\/\2_1_1\/g/p' $(GATING_BASE_RTL)/*.sv > $(1)/src/rename.sed
	@for file in $(GATING_BASE_RTL)/*.sv; do sed -f $(1)/src/rename.sed $$file > $(1)/src/old/$$(basename $$file); done
	@cp $(R23_SRC)/rtl/*.sv $(1)/src/new/
	@cd $(1)/src && { ls old/*.sv new/*.sv | grep -v '/kiruna_drs.sv$$'; echo proof/proof_reset.sv; \
	  echo proof/macro_models.v; echo clock_gate_model.v; } > files.f
endef

define gating_2_3_run
	@rm -rf $(addprefix $(1)/proof_,$(2))
	@printf '%s\n' $(2) | MAKEFLAGS= GATING_SOURCES=$(abspath $(1)/src) GATING_HARNESS=$(abspath $(GATING_HARNESS_2_3)) \
	  GATING_CLOCK_GATE_MODEL=$(CURDIR)/tests/clock_gate_model.v xargs -P $(GATING_JOBS_2_3) -I UNIT \
	  sh -c 'timeout 1200 sby -f -j 1 -d $(1)/proof_UNIT $(GATING_HARNESS_2_3)/gating.sby UNIT > $(1)/proof_UNIT.log 2>&1' || true
endef

gating_2_3_summary = \
  folder=$(1)/proof_$(2); verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
  depth=$$(sed -n 's/^depth *//p' $$folder/config.sby 2>/dev/null | tail -1); \
  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$folder/logfile.txt 2>/dev/null | tail -1); \
  if [ "$$verdict" = PASS ] && grep -q 'successful proof by k-induction' $$folder/logfile.txt; then \
    echo "PASS gating 2.3 $(2): $(call gating_2_2_claim,$(2)), k-induction at depth $$depth steps ($$((depth / 2)) clock cycles), $${seconds} s"; \
  elif [ "$$verdict" = FAIL ]; then \
    echo "FAIL gating 2.3 $(2): counterexample, $$(grep -h 'failed assertion' $$folder/logfile.txt | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')$$(grep -h 'counterexample trace' $$folder/logfile.txt | head -1 | sed 's/.*summary: *//')"; false; \
  elif [ "$$verdict" = UNKNOWN ]; then \
    echo "FAIL gating 2.3 $(2): undecided, induction failed at depth $$depth with no counterexample from reset, $$(grep -h 'failed assertion' $$folder/logfile.txt | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')"; false; \
  else \
    echo "FAIL gating 2.3 $(2): $${verdict:-no result} (time-out, error or no run), see $$folder.log"; false; \
  fi

define gating_2_3_spoil
	@sed -f tests/cases/gating/$(1).sed $(R23_SRC)/rtl/$(gating_file_$(1)) > $(GATING_DIR_2_3)/fault/src/new/$(gating_file_$(1))
	@if cmp -s $(R23_SRC)/rtl/$(gating_file_$(1)) $(GATING_DIR_2_3)/fault/src/new/$(gating_file_$(1)); then \
	  echo "FAIL gating 2.3 fault $(1): tests/cases/gating/$(1).sed changes nothing in $(gating_file_$(1))"; exit 1; fi

endef

.PHONY: gating-proofs-2.3 gating-proofs-2.3-fault

gating-proofs-2.3 gating-proofs-2.3-fault: release-2.3-sources release-1.1-sources $(GATING_HARNESS_2_3)/gating.sby

gating-proofs-2.3:
	$(call gating_2_3_sources,$(GATING_DIR_2_3))
	$(call gating_2_3_run,$(GATING_DIR_2_3),$(GATING_UNITS))
	@status=0; \
	$(foreach unit,$(GATING_UNITS),{ $(call gating_2_3_summary,$(GATING_DIR_2_3),$(unit)); } || status=1;) \
	exit $$status

gating-proofs-2.3-fault:
	$(call gating_2_3_sources,$(GATING_DIR_2_3)/fault)
	$(foreach unit,$(GATING_FAULT_UNITS),$(call gating_2_3_spoil,$(unit)))
	$(call gating_2_3_run,$(GATING_DIR_2_3)/fault,$(GATING_FAULT_UNITS))
	@status=0; \
	$(foreach unit,$(GATING_FAULT_UNITS),\
	  if verdict=$$( $(call gating_2_3_summary,$(GATING_DIR_2_3)/fault,$(unit)) ); \
	     [ "$${verdict#FAIL gating 2.3 $(unit): counterexample}" != "$$verdict" ]; then \
	    echo "PASS gating 2.3 fault $(unit): $${verdict#FAIL gating 2.3 $(unit): }"; \
	  else \
	    echo "FAIL gating 2.3 fault $(unit): the spoiled copy gave $$verdict"; status=1; \
	  fi;) \
	exit $$status

# reset held from the first clock edge
RESET_START_DIR_2_3 := $(R23)/reset_start
RESET_START_2_3 = $(MAKE) --no-print-directory RESET_START_RTL="$(sort $(wildcard $(R23_SRC)/rtl/*.sv))" \
  RESET_START_DIR=$(RESET_START_DIR_2_3)

.PHONY: reset-start-2.3 reset-start-2.3-fault
reset-start-2.3: release-2.3-sources
	@$(RESET_START_2_3) reset-start-rtl

reset-start-2.3-fault: release-2.3-sources
	@$(RESET_START_2_3) reset-start-fault

# proofs of the mended units
PROOFS_2_3_TIMEOUT ?= 900

# $(call proofs_2_3_prove,LABEL,SBY,FOLDER,TASKS,ENVIRONMENT,CLAIMS) runs each task by k-induction and
# passes only a task that the induction proved. CLAIMS_TASK says what the task proves.
define proofs_2_3_prove
	@mkdir -p $(3)
	@status=0; $(foreach task,$(4),claim_$(task)='$($(6)_$(task))';) \
	for task in $(4); do \
	  rm -rf $(3)/$$task; \
	  $(5) timeout $(PROOFS_2_3_TIMEOUT) sby -f -j 1 -d $(3)/$$task $(2) $$task > $(3)/$$task.log 2>&1; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(3)/$$task.log | tail -1); \
	  eval claim=\$$claim_$$task; \
	  if grep -q 'DONE (PASS' $(3)/$$task.log && grep -q 'successful proof by k-induction' $(3)/$$task.log; then \
	    echo "PASS $(1), $$task: $$claim, k-induction, $$seconds s"; \
	  elif grep -q 'DONE' $(3)/$$task.log; then \
	    echo "FAIL $(1), $$task: $$(grep -h 'failed assertion\|DONE\|ERROR' $(3)/$$task.log | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')"; status=1; \
	  else \
	    echo "FAIL $(1), $$task: no result within $(PROOFS_2_3_TIMEOUT) s"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

# $(call proofs_2_3_faults,LABEL,SBY,FOLDER,CASES,ENVIRONMENT) takes each case SPOIL:FILE:TASK:PROPERTY,
# writes FILE of release 2.3 spoiled by the sed SPOIL into FOLDER as FILE_TASK (a SPOIL that is a .sv
# file replaces FILE whole), and runs TASK on it, which must end in a counterexample to PROPERTY
define proofs_2_3_faults
	@mkdir -p $(3)
	@status=0; \
	for case in $(4); do \
	  spoil=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; rest=$${rest#*:}; task=$${rest%%:*}; property=$${rest#*:}; \
	  source=$(R23_SRC)/rtl/$$file; copy=$(3)/$${file%.sv}_$$task.sv; log=$(3)/$$task.log; \
	  case $$spoil in *.sv) cp $$spoil $$copy ;; *) sed -f $$spoil $$source > $$copy ;; esac; \
	  if [ ! -s $$copy ] || cmp -s $$source $$copy; then \
	    echo "FAIL $(1) fault, $$task: $$spoil is missing or changes nothing"; status=1; continue; \
	  fi; \
	  rm -rf $(3)/$$task; \
	  $(5) timeout $(PROOFS_2_3_TIMEOUT) sby -f -j 1 -d $(3)/$$task $(2) $$task > $$log 2>&1; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$log | tail -1); \
	  step=$$(sed -n "s/.*failed assertion [a-z_]*\.$$property at .* step \([0-9]*\)$$/\1/p" $$log | head -1); \
	  if grep -q 'DONE (FAIL' $$log && [ -n "$$step" ] && [ -f $(3)/$$task/engine_0/trace.vcd ]; then \
	    echo "PASS $(1) fault, $$task: $$property fails at step $$step, $$seconds s"; \
	  elif grep -q 'DONE (FAIL' $$log; then \
	    echo "FAIL $(1) fault, $$task: $$(grep -h 'failed assertion' $$log | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')but not $$property"; status=1; \
	  elif grep -q 'DONE' $$log; then \
	    echo "FAIL $(1) fault, $$task: $$(grep -h 'DONE\|ERROR' $$log | head -2 | tr '\n' ' ')"; status=1; \
	  else \
	    echo "FAIL $(1) fault, $$task: no result within $(PROOFS_2_3_TIMEOUT) s"; status=1; \
	  fi; \
	done; \
	exit $$status
endef

# receive start
# the receive side's pointer, acknowledgement and word phase are free at every core edge. A pause is
# three core cycles without a change of the synchronized word phase, or none since the core reset.
RX_START_DIR_2_3 := $(R23)/rx_start
RX_START_CASES_2_3 := release/2.3/rx_start
RX_START_TASKS_2_3 := request pause drop start restart
rx_start_2_3_request := every request follows an acknowledgement sampled low since the core reset, and rises only after a cycle aligned and not paused
rx_start_2_3_pause := a running path stops at the edge after a pause, and after four cycles without a pointer step
rx_start_2_3_drop := a waiting request falls at the edge after a pause
rx_start_2_3_start := no start follows a request that has waited through a pause
rx_start_2_3_restart := restart pulses when a running path stops, or a waiting request that the receive side acknowledged falls after the first start, and at no other time
RX_START_FAULTS_2_3 := \
  $(RX_START_CASES_2_3)/no_acknowledge_wait.sed:drs_rx_start.sv:no_acknowledge_wait:request_after_acknowledge_low \
  $(RX_START_CASES_2_3)/no_alignment.sed:drs_rx_start.sv:no_alignment:request_aligned \
  $(RX_START_CASES_2_3)/paused_request.sed:drs_rx_start.sv:paused_request:request_not_paused \
  $(RX_START_CASES_2_3)/no_pause_check.sed:drs_rx_start.sv:no_pause_check:running_stops_at_pause \
  $(RX_START_CASES_2_3)/no_stall_check.sed:drs_rx_start.sv:no_stall_check:running_stops_at_stall \
  $(RX_START_CASES_2_3)/no_waiting_drop.sed:drs_rx_start.sv:no_waiting_drop:waiting_drops_at_pause \
  $(RX_START_CASES_2_3)/no_waiting_drop.sed:drs_rx_start.sv:no_waiting_drop_start:start_after_pause \
  $(RX_START_CASES_2_3)/restart_running_only.sed:drs_rx_start.sv:restart_running_only:restart_at_drop \
  $(RX_START_CASES_2_3)/restart_before_start.sed:drs_rx_start.sv:restart_before_start:restart_only_at_stop \
  $(RX_START_CASES_2_3)/restart_unacknowledged.sed:drs_rx_start.sv:restart_unacknowledged:restart_only_at_stop
RX_START_ENVIRONMENT_2_3 = RX_START_RTL=$(CURDIR)/$(R23_SRC)/rtl RX_START_CASES=$(CURDIR)/$(RX_START_DIR_2_3) \
  RX_START_HARNESS=$(CURDIR)/release/2.3/rx_start

.PHONY: rx-start-proof-2.3 rx-start-proof-2.3-fault
rx-start-proof-2.3: release-2.3-sources
	$(call proofs_2_3_prove,rx start proof 2.3,release/2.3/rx_start/rx_start.sby,$(RX_START_DIR_2_3),$(RX_START_TASKS_2_3),$(RX_START_ENVIRONMENT_2_3),rx_start_2_3)

rx-start-proof-2.3-fault: release-2.3-sources
	$(call proofs_2_3_faults,rx start proof 2.3,release/2.3/rx_start/rx_start.sby,$(RX_START_DIR_2_3),$(RX_START_FAULTS_2_3),$(RX_START_ENVIRONMENT_2_3))

# receive path across a pause of clk_rx
# the receive control, one FIFO channel and the receive start on clocks at exactly 3:2, clk_rx
# stopping for whole BX at any time, with synchronizers that never go metastable. Bounded: pause runs
# every trace of its depth from both resets at two steps a core cycle, and orders a shorter bound at
# four steps a core cycle, where clk_rx edges fall just before or just after core edges as well. Each
# reach task must meet its covers, so that the bound is seen to hold reads before a pause, after one,
# and after a restart by one.
RX_PAUSE_DIR_2_3 := $(R23)/rx_pause
RX_PAUSE_SBY_2_3 := release/2.3/rx_pause/rx_pause.sby
RX_PAUSE_DEPTH_2_3 := $(shell sed -n 's/^coarse: depth //p' $(RX_PAUSE_SBY_2_3))
RX_PAUSE_FINE_DEPTH_2_3 := $(shell sed -n 's/^fine: depth //p' $(RX_PAUSE_SBY_2_3))
RX_PAUSE_FAULTS_2_3 := $(R22_SRC)/rtl/drs_rx_start.sv:drs_rx_start.sv:waiting_2_2:pair_after_last_pause \
  $(R22_SRC)/rtl/drs_rx_start.sv:drs_rx_start.sv:waiting_2_2_mixed:pair_of_one_crossing \
  $(RX_START_CASES_2_3)/no_waiting_drop.sed:drs_rx_start.sv:no_waiting_drop:pair_after_last_pause \
  release/2.3/rx_pause/no_running_checks.sed:drs_rx_start.sv:no_running_checks:pair_after_last_pause
RX_PAUSE_ENVIRONMENT_2_3 = RX_PAUSE_RTL=$(CURDIR)/$(R23_SRC)/rtl RX_PAUSE_CASES=$(CURDIR)/$(RX_PAUSE_DIR_2_3) \
  RX_PAUSE_HARNESS=$(CURDIR)/release/2.3/rx_pause RX_PAUSE_GATE_MODEL=$(CURDIR)/tests/clock_gate_model.v

# $(call rx_pause_2_3_check,TASK,REACH,DEPTH,CYCLES) prints the verdict of a bounded task and of its covers
rx_pause_2_3_check = \
  log=$(RX_PAUSE_DIR_2_3)/$(1).log; \
  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$log | tail -1); \
  if grep -q 'DONE (PASS' $$log && grep -q 'engine_0 (abc bmc3) returned PASS' $$log; then \
    echo "PASS rx pause proof 2.3, $(1): every entry read while running holds the two words of one pair, sampled after the last pause before its write, in every trace of $(3) steps ($(4) core cycles), bounded, $$seconds s"; \
  elif grep -q 'DONE' $$log; then \
    echo "FAIL rx pause proof 2.3, $(1): $$(grep -h 'failed assertion\|DONE\|ERROR' $$log | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')"; status=1; \
  else \
    echo "FAIL rx pause proof 2.3, $(1): no result within $(PROOFS_2_3_TIMEOUT) s"; status=1; \
  fi; \
  log=$(RX_PAUSE_DIR_2_3)/$(2).log; \
  covers=$$(grep -c '^ *cover (' release/2.3/rx_pause/rx_pause_proof.sv); \
  steps=$$(sed -n 's/.*reached cover statement .* step \([0-9]*\)$$/\1/p' $$log | tr '\n' ' '); \
  if grep -q 'DONE (PASS' $$log && [ $$(echo $$steps | wc -w) -eq $$covers ]; then \
    echo "PASS rx pause proof 2.3, $(2): all $$covers covers met, at steps $$steps"; \
  else \
    echo "FAIL rx pause proof 2.3, $(2): $$(echo $$steps | wc -w) of $$covers covers met within $(3) steps, see $$log"; status=1; \
  fi

# a landing runs the coarse bound alone, and sign-off both
RX_PAUSE_BOUNDS_2_3 ?= coarse fine
rx_pause_2_3_tasks := $(if $(filter coarse,$(RX_PAUSE_BOUNDS_2_3)),pause reach) \
  $(if $(filter fine,$(RX_PAUSE_BOUNDS_2_3)),orders orders_reach)

.PHONY: rx-pause-proof-2.3 rx-pause-proof-2.3-fault
rx-pause-proof-2.3: release-2.3-sources
	@mkdir -p $(RX_PAUSE_DIR_2_3)
	@status=0; \
	for task in $(rx_pause_2_3_tasks); do \
	  rm -rf $(RX_PAUSE_DIR_2_3)/$$task; \
	  $(RX_PAUSE_ENVIRONMENT_2_3) timeout $(PROOFS_2_3_TIMEOUT) sby -f -j 1 -d $(RX_PAUSE_DIR_2_3)/$$task \
	    $(RX_PAUSE_SBY_2_3) $$task > $(RX_PAUSE_DIR_2_3)/$$task.log 2>&1; \
	done; \
	$(if $(filter coarse,$(RX_PAUSE_BOUNDS_2_3)),$(call rx_pause_2_3_check,pause,reach,$(RX_PAUSE_DEPTH_2_3),$$(($(RX_PAUSE_DEPTH_2_3) / 2)));) \
	$(if $(filter fine,$(RX_PAUSE_BOUNDS_2_3)),$(call rx_pause_2_3_check,orders,orders_reach,$(RX_PAUSE_FINE_DEPTH_2_3),$$(($(RX_PAUSE_FINE_DEPTH_2_3) / 4)));) \
	[ -n "$(strip $(rx_pause_2_3_tasks))" ] || { echo "FAIL rx pause proof 2.3: no bound named in RX_PAUSE_BOUNDS_2_3"; status=1; }; \
	exit $$status

rx-pause-proof-2.3-fault: release-2.2-sources release-2.3-sources
	$(call proofs_2_3_faults,rx pause proof 2.3,$(RX_PAUSE_SBY_2_3),$(RX_PAUSE_DIR_2_3),$(RX_PAUSE_FAULTS_2_3),$(RX_PAUSE_ENVIRONMENT_2_3))

# release 2.3's verification: the predictor model, release 2.2's proofs and tests on release 2.3's
# sources or on files shown equal, the receive proofs of release 2.3 in place of release 2.2's, and
# the test of a reset held from the first edge on the RTL and on the final netlist
.PHONY: verification-2.3
verification-2.3: release-2.3-sources release-2.3-bench $(STAMPS)/r23_release.done
	@status=0; \
	$(MAKE) --no-print-directory predictor-model-2.3 || status=1; \
	$(MAKE) --no-print-directory order-proof-2.3 order-proof-2.3-fault || status=1; \
	$(MAKE) --no-print-directory reset-proofs-2.3 reset-proofs-2.3-fault || status=1; \
	$(MAKE) --no-print-directory gating-proofs-2.3 gating-proofs-2.3-fault || status=1; \
	$(MAKE) --no-print-directory reset-start-2.3 reset-start-2.3-fault || status=1; \
	$(MAKE) --no-print-directory rx-start-proof-2.3 rx-start-proof-2.3-fault || status=1; \
	$(MAKE) --no-print-directory rx-pause-proof-2.3 rx-pause-proof-2.3-fault || status=1; \
	$(MAKE) --no-print-directory room-proof-2.3 room-proof-2.3-fault || status=1; \
	$(MAKE) --no-print-directory uplink-reset-proof-2.3 uplink-reset-proof-2.3-fault || status=1; \
	$(MAKE) --no-print-directory reset-start-netlist RESET_START_NETLIST=$(R23_RELEASE_RESULTS)/6_final.v \
	  RESET_START_DIR=$(R23)/reset_start_final || status=1; \
	exit $$status
