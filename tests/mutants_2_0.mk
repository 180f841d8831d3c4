# proofs of mutants 90 and 110 of release 2.0

MUTANTS_2_0_RTL ?= build/release-2.0/src/rtl
MUTANTS_2_0_DIR ?= build/verification/mutants_2_0
MUTANTS_2_0_TIMEOUT ?= 1200

# another mutation can be named instead, to see a proof fail
MUTANT_90_SED ?= tests/cases/verification/queue_awake_2_0.sed
MUTANT_110_SED ?= tests/cases/verification/readout_entry_write_2_0.sed
MUTANT_90_FAULT_SED ?= tests/cases/verification/queue_awake_2_0_fault.sed
MUTANT_110_FAULT_SED ?= tests/cases/verification/readout_entry_write_2_0_fault.sed

mutant_task_90 := queue_awake
mutant_module_90 := drs_accept_queue
mutant_claim_90 := the accept queue's outputs and registers equal those of its copy with mutant 90 \
  from the start of zeros and after every reset, with scan_en free, except entry 21 while it is not \
  queued and the head of an empty queue

mutant_task_110 := readout_entry_write
mutant_module_110 := drs_readout
mutant_claim_110 := every output and register of the latency buffer and readout equal those of the pair \
  with mutant 110 from the start of zeros and after every reset, with scan_en at 0 and the SRAM read \
  data shared

# $(call mutant_run,NUMBER,SED,FOLDER) makes the mutated copy, checks that the sed renamed the module and
# changed exactly one other line, and runs the proof
define mutant_run
	@test -f $(MUTANTS_2_0_RTL)/$(mutant_module_$(1)).sv || { echo "FAIL mutant $(1): no release 2.0 RTL in $(MUTANTS_2_0_RTL)"; exit 1; }
	@rm -rf $(3)
	@mkdir -p $(3)/mutant
	@sed -f $(2) $(MUTANTS_2_0_RTL)/$(mutant_module_$(1)).sv > $(3)/mutant/$(mutant_module_$(1))_mutant.sv
	@diff $(MUTANTS_2_0_RTL)/$(mutant_module_$(1)).sv $(3)/mutant/$(mutant_module_$(1))_mutant.sv > $(3)/mutation.diff; \
	if ! grep -qx '> module $(mutant_module_$(1))_mutant' $(3)/mutation.diff \
	   || [ "$$(grep -c '^>' $(3)/mutation.diff)" != 2 ] || [ "$$(grep -c '^<' $(3)/mutation.diff)" != 2 ]; then \
	  echo "FAIL mutant $(1): $(2) must rename the module and change exactly one other line"; cat $(3)/mutation.diff; exit 1; \
	fi
	@MAKEFLAGS= MUTANT_RTL=$(abspath $(MUTANTS_2_0_RTL)) MUTANT_COPY=$(abspath $(3)/mutant) \
	  MUTANT_HARNESS=$(CURDIR)/tests/cases/verification MUTANT_CLOCK_GATE_MODEL=$(CURDIR)/tests/clock_gate_model.v \
	  MUTANT_MACRO_MODELS=$(CURDIR)/tests/gating/macro_models.v \
	  timeout $(MUTANTS_2_0_TIMEOUT) sby -f -j 1 -d $(3)/sby tests/cases/verification/mutants_2_0.sby \
	  $(mutant_task_$(1)) > $(3)/sby.log 2>&1 || true
endef

# $(call mutant_verdict,NUMBER,FOLDER,SED) prints the verdict and returns 1 unless the proof passed.
# a wire left without a driver would be a free signal in the proof, so only the cut SRAMs' read data
# may have none. a register whose every load is dead is dropped without that warning, so a fault case
# must keep its condition live.
mutant_verdict = \
  folder=$(2)/sby; verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
  depth=$$(sed -n 's/^depth *//p' $$folder/config.sby 2>/dev/null | tail -1); \
  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$folder/logfile.txt 2>/dev/null | tail -1); \
  change=$$(sed -n 's/^> *//p' $(2)/mutation.diff | grep -v '^module ' | sed 's/^ *//'); \
  undriven=$$(grep -s 'is used but has no driver' $$folder/model/design.log | grep -v 'macro_read_data' | sort -u | wc -l); \
  if [ "$$undriven" != 0 ]; then \
    echo "FAIL mutant $(1) of release 2.0 ($(3)): $$undriven wires other than the SRAM read data have no driver, so the proof would take them as free"; false; \
  elif [ "$$verdict" = PASS ] && grep -q 'successful proof by k-induction' $$folder/logfile.txt; then \
    echo "PASS mutant $(1) of release 2.0 ($(3), '$$change'): $(mutant_claim_$(1)), k-induction at depth $$depth steps, $${seconds} s"; \
  elif [ "$$verdict" = FAIL ]; then \
    echo "FAIL mutant $(1) of release 2.0 ($(3), '$$change'): counterexample, $$(grep -h 'failed assertion' $$folder/logfile.txt | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')$$(grep -h 'counterexample trace' $$folder/logfile.txt | head -1 | sed 's/.*summary: *//')"; false; \
  elif [ "$$verdict" = UNKNOWN ]; then \
    echo "FAIL mutant $(1) of release 2.0 ($(3)): undecided, induction failed at depth $$depth with no counterexample from the start"; false; \
  else \
    echo "FAIL mutant $(1) of release 2.0 ($(3)): $${verdict:-no result} (time-out, error or no run), see $(2)/sby.log"; false; \
  fi

.PHONY: proofs-2.0 proof-mutant-90-2.0 proof-mutant-110-2.0
.PHONY: proofs-2.0-fault proof-mutant-90-2.0-fault proof-mutant-110-2.0-fault

# one solver at a time
.NOTPARALLEL: proofs-2.0 proofs-2.0-fault

proofs-2.0: proof-mutant-90-2.0 proof-mutant-110-2.0

proof-mutant-90-2.0 proof-mutant-110-2.0: proof-mutant-%-2.0:
	$(call mutant_run,$*,$(MUTANT_$*_SED),$(MUTANTS_2_0_DIR)/mutant_$*)
	@$(call mutant_verdict,$*,$(MUTANTS_2_0_DIR)/mutant_$*,$(MUTANT_$*_SED))

# a fault case passes only when its proof ends in a counterexample from the start
proofs-2.0-fault: proof-mutant-90-2.0-fault proof-mutant-110-2.0-fault

proof-mutant-90-2.0-fault proof-mutant-110-2.0-fault: proof-mutant-%-2.0-fault:
	$(call mutant_run,$*,$(MUTANT_$*_FAULT_SED),$(MUTANTS_2_0_DIR)/fault_$*)
	@verdict=$$( $(call mutant_verdict,$*,$(MUTANTS_2_0_DIR)/fault_$*,$(MUTANT_$*_FAULT_SED)) ); \
	case "$$verdict" in \
	  *": counterexample"*) echo "PASS mutant $* fault case: $${verdict#FAIL }";; \
	  *) echo "FAIL mutant $* fault case: the spoiled copy gave $$verdict"; exit 1;; \
	esac
