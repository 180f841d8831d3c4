# formal comparison of release 2.0's gated units with release 1.1's, with the clock gates modelled

GATING_RTL ?= build/release-2.0/src/rtl
GATING_BASE_RTL ?= build/release-1.1/src/rtl
GATING_DIR ?= build/release-2.0/gating
GATING_JOBS ?= 3
GATING_UNITS ?= accept_queue rx link_scheduler readout latency_buffer counters derandomizer predictor config_regs

# units whose proofs must fail on a copy spoiled by tests/cases/gating/UNIT.sed
GATING_FAULT_UNITS ?= $(GATING_UNITS)

# what each proof compares
gating_claim_rx := every output and register of the receive control and its twelve FIFOs equal
gating_claim_latency_buffer := read_valid, rows_written, SRAM pins and registers equal, read_data and capture while read_valid
gating_claim_readout := every output and register equal
gating_claim_counters := every output and register equal
gating_claim_derandomizer := every output, SRAM pin and register equal
gating_claim_predictor := every output and register equal, occupancy and level included
gating_claim_accept_queue := every output and register equal
gating_claim_config_regs := every output equal, and every register is an output
gating_claim_link_scheduler := outputs equal, frame buffer address and data while written, with SRAM read data held between reads

# the file that each unit's fault case spoils
gating_file_rx := drs_rx_control.sv
gating_file_latency_buffer := drs_latency_buffer.sv
gating_file_readout := drs_readout.sv
gating_file_counters := drs_counters.sv
gating_file_derandomizer := drs_derandomizer.sv
gating_file_predictor := drs_occupancy_predictor.sv
gating_file_accept_queue := drs_accept_queue.sv
gating_file_config_regs := drs_config_regs.sv
gating_file_link_scheduler := drs_link_scheduler.sv

# $(call gating_sources,FOLDER,RTL) renames every module and the package of release 1.1 with the suffix
# _1_1, so that both releases stand in one design, and copies the release 2.0 RTL beside it
define gating_sources
	@test -f $(GATING_BASE_RTL)/drs_pkg.sv || { echo "FAIL gating proofs: no release 1.1 RTL in $(GATING_BASE_RTL)"; exit 1; }
	@test -f $(2)/drs_pkg.sv || { echo "FAIL gating proofs: no release 2.0 RTL in $(2)"; exit 1; }
	@rm -rf $(1)/src
	@mkdir -p $(1)/src/old $(1)/src/new
	@sed -n 's/^\(module\|package\) \([a-z0-9_]*\).*/s\/\\b\2\\b\/\2_1_1\/g/p' $(GATING_BASE_RTL)/*.sv > $(1)/src/rename.sed
	@for file in $(GATING_BASE_RTL)/*.sv; do sed -f $(1)/src/rename.sed $$file > $(1)/src/old/$$(basename $$file); done
	@cp $(2)/*.sv $(1)/src/new/
	@cd $(1)/src && { ls old/*.sv new/*.sv | grep -v '/kiruna_drs.sv$$'; echo proof/proof_reset.sv; \
	  echo proof/macro_models.v; echo clock_gate_model.v; } > files.f
endef

# $(call gating_run,FOLDER,UNITS) runs each unit's proof in a run of its own with one job, GATING_JOBS
# units at once, because several tasks sharing one run were seen to hang after one of them had failed.
# MAKEFLAGS is cleared so that the runs take no slots from a calling make's -j.
define gating_run
	@rm -rf $(addprefix $(1)/proof_,$(2))
	@printf '%s\n' $(2) | MAKEFLAGS= GATING_SOURCES=$(abspath $(1)/src) GATING_HARNESS=$(CURDIR)/tests/gating \
	  GATING_CLOCK_GATE_MODEL=$(CURDIR)/tests/clock_gate_model.v xargs -P $(GATING_JOBS) -I UNIT \
	  sh -c 'timeout 1200 sby -f -j 1 -d $(1)/proof_UNIT tests/gating/gating.sby UNIT > $(1)/proof_UNIT.log 2>&1' || true
endef

# $(call gating_summary,FOLDER,UNIT) prints one unit's verdict and returns 1 unless it was proved
gating_summary = \
  folder=$(1)/proof_$(2); verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
  depth=$$(sed -n 's/^depth *//p' $$folder/config.sby 2>/dev/null | tail -1); \
  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$folder/logfile.txt 2>/dev/null | tail -1); \
  if [ "$$verdict" = PASS ] && grep -q 'successful proof by k-induction' $$folder/logfile.txt; then \
    echo "PASS $(2): $(gating_claim_$(2)), k-induction at depth $$depth steps ($$((depth / 2)) clock cycles), $${seconds} s"; \
  elif [ "$$verdict" = FAIL ]; then \
    echo "FAIL $(2): counterexample, $$(grep -h 'failed assertion' $$folder/logfile.txt | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')$$(grep -h 'counterexample trace' $$folder/logfile.txt | head -1 | sed 's/.*summary: *//')"; false; \
  elif [ "$$verdict" = UNKNOWN ]; then \
    echo "FAIL $(2): undecided, induction failed at depth $$depth with no counterexample from reset, $$(grep -h 'failed assertion' $$folder/logfile.txt | head -2 | sed 's/.*summary: *//' | tr '\n' ' ')"; false; \
  else \
    echo "FAIL $(2): $${verdict:-no result} (time-out, error or no run), see $$folder.log"; false; \
  fi

# $(call gating_spoil,UNIT) replaces the unit's file in the fault copy by its spoiled form
define gating_spoil
	@sed -f tests/cases/gating/$(1).sed $(GATING_RTL)/$(gating_file_$(1)) > $(GATING_DIR)/fault/src/new/$(gating_file_$(1))
	@if cmp -s $(GATING_RTL)/$(gating_file_$(1)) $(GATING_DIR)/fault/src/new/$(gating_file_$(1)); then \
	  echo "FAIL gating fault $(1): tests/cases/gating/$(1).sed changes nothing in $(gating_file_$(1))"; exit 1; fi

endef

.PHONY: gating-proofs gating-proofs-fault

gating-proofs:
	$(call gating_sources,$(GATING_DIR),$(GATING_RTL))
	$(call gating_run,$(GATING_DIR),$(GATING_UNITS))
	@status=0; \
	$(foreach unit,$(GATING_UNITS),{ $(call gating_summary,$(GATING_DIR),$(unit)); } || status=1;) \
	exit $$status

# each case spoils an enable of its own unit, so that all stand in one copy of release 2.0. a case passes
# only when its unit's proof ends in a counterexample from reset.
gating-proofs-fault:
	$(call gating_sources,$(GATING_DIR)/fault,$(GATING_RTL))
	$(foreach unit,$(GATING_FAULT_UNITS),$(call gating_spoil,$(unit)))
	$(call gating_run,$(GATING_DIR)/fault,$(GATING_FAULT_UNITS))
	@status=0; \
	$(foreach unit,$(GATING_FAULT_UNITS),\
	  if verdict=$$( $(call gating_summary,$(GATING_DIR)/fault,$(unit)) ); \
	     [ "$${verdict#FAIL $(unit): counterexample}" != "$$verdict" ]; then \
	    echo "PASS gating fault $(unit): $${verdict#FAIL $(unit): }"; \
	  else \
	    echo "FAIL gating fault $(unit): the spoiled copy gave $$verdict"; status=1; \
	  fi;) \
	exit $$status
