# reset of each gated unit of release 2.0 from any start state, with the reset applied as a simulator
# applies it (tests/reset_proofs/reset_event_map.v)

RESET_PROOFS_RTL ?= build/release-2.0/src/rtl
RESET_PROOFS_DIR ?= build/release-2.0/reset_proofs
RESET_PROOFS_JOBS ?= 2
RESET_PROOFS_UNITS ?= accept_queue rx link_scheduler readout latency_buffer counters derandomizer predictor config_regs

# units whose proofs must fail on a copy spoiled by tests/cases/reset_proofs/UNIT.sed
RESET_PROOFS_FAULT_UNITS ?= $(RESET_PROOFS_UNITS)

# what each proof holds at its reset value
reset_proofs_claim_rx := the control, request synchronizer and awake registers and every input, word and storage register of the twelve FIFOs
reset_proofs_claim_latency_buffer := the row, macro pin, capture, read pipeline, rows-written and awake registers
reset_proofs_claim_readout := the waiting and current event, read, buffer, hand-out and awake registers
reset_proofs_claim_counters := the nine counters, their carries and the awake flag
reset_proofs_claim_derandomizer := the write, completed, base and read pointers, room and the awake flag
reset_proofs_claim_predictor := the occupancies, queue level, reserve machine, over, throttle and the awake flag
reset_proofs_claim_accept_queue := every entry and expiry flag, the head, pointer, level and its flags, the trigger number, input and awake registers
reset_proofs_claim_config_regs := the configuration registers at the register map's reset values, the response registers and core_running
reset_proofs_claim_link_scheduler := the sequence, frame, word, pointer, credit, sampled uplink and port registers and the awake flag

# the file that each unit's fault case spoils
reset_proofs_file_rx := drs_rx_control.sv
reset_proofs_file_latency_buffer := drs_latency_buffer.sv
reset_proofs_file_readout := drs_readout.sv
reset_proofs_file_counters := drs_counters.sv
reset_proofs_file_derandomizer := drs_derandomizer.sv
reset_proofs_file_predictor := drs_occupancy_predictor.sv
reset_proofs_file_accept_queue := drs_accept_queue.sv
reset_proofs_file_config_regs := drs_config_regs.sv
reset_proofs_file_link_scheduler := drs_link_scheduler.sv

# $(call reset_proofs_sources,FOLDER) copies the units, the gate model and the cut SRAMs into FOLDER/src
define reset_proofs_sources
	@test -f $(RESET_PROOFS_RTL)/drs_pkg.sv || { echo "FAIL reset proofs: no release 2.0 RTL in $(RESET_PROOFS_RTL)"; exit 1; }
	@rm -rf $(1)/src
	@mkdir -p $(1)/src/rtl
	@for file in $(RESET_PROOFS_RTL)/*.sv; do \
	  case $$file in */kiruna_drs.sv) ;; *) cp $$file $(1)/src/rtl/;; esac; done
	@cp tests/clock_gate_model.v tests/gating/macro_models.v $(1)/src/rtl/
	@cd $(1)/src && ls rtl/* > files.f
endef

# $(call reset_proofs_run,FOLDER,UNITS) runs each unit in a run of its own with one job, as the gating
# proofs do, and clears MAKEFLAGS so that the runs take no slots from a calling make's -j
define reset_proofs_run
	@rm -rf $(addprefix $(1)/proof_,$(2))
	@printf '%s\n' $(2) | MAKEFLAGS= RESET_PROOFS_SOURCES=$(abspath $(1)/src) \
	  RESET_PROOFS_HARNESS=$(CURDIR)/tests/reset_proofs xargs -P $(RESET_PROOFS_JOBS) -I UNIT \
	  sh -c 'timeout 360 sby -f -j 1 -d $(1)/proof_UNIT tests/reset_proofs/reset_proofs.sby UNIT > $(1)/proof_UNIT.log 2>&1' || true
endef

# $(call reset_proofs_summary,FOLDER,UNIT) prints one unit's verdict and returns 1 unless it was proved.
# the check ends at the edge after the domain leaves reset, so the run must reach step 2 x LOW_EDGES + 4.
reset_proofs_summary = \
  folder=$(1)/proof_$(2); verdict=$$(cut -d' ' -f1 $$folder/status 2>/dev/null); \
  low=$$(sed -n 's/.*LOW_EDGES(\([0-9]*\)).*/\1/p' tests/reset_proofs/$(2)_proof.sv | head -1); \
  depth=$$(sed -n 's/^depth *//p' $$folder/config.sby 2>/dev/null | tail -1); \
  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $$folder/logfile.txt 2>/dev/null | tail -1); \
  window="from clock edge 2 after the pin falls to edge $$(($${low:-0} + 3)), the first after the domain reset rises (pin low at $${low:-?} edges)"; \
  if [ -z "$$low" ] || [ -z "$$depth" ] || [ "$$depth" -ne $$((2 * low + 5)) ]; then \
    echo "FAIL reset proof $(2): depth $${depth:-?} does not end at the window's last step (LOW_EDGES $${low:-?}), see $$folder.log"; false; \
  elif [ "$$verdict" = PASS ] && grep -q "Checking assertions in step $$((depth - 1))\.\." $$folder/logfile.txt \
      && grep -q 'Status: passed' $$folder/logfile.txt; then \
    echo "PASS reset proof $(2): $(reset_proofs_claim_$(2)) hold their reset values $$window, from every start state, depth $$depth steps, $${seconds} s"; \
  elif [ "$$verdict" = FAIL ]; then \
    where=$$(grep -h -m 1 'failed assertion' $$folder/logfile.txt | sed -n 's/.* at proof\/\([a-z_]*\.sv\):\([0-9]*\)\..* step \([0-9]*\)$$/\1 \2 \3/p'); \
    set -- $$where; assertion=$$(sed -n "$${2:-0}p" tests/reset_proofs/$${1:-none} 2>/dev/null | sed 's/^ *assert (\(.*\));$$/\1/'); \
    echo "FAIL reset proof $(2): counterexample, $${assertion:-an assertion} fails at $${1:-?}:$${2:-?} in step $${3:-?} (clock edge $$((($${3:-0} + 1) / 2))), $${seconds} s"; false; \
  else \
    echo "FAIL reset proof $(2): $${verdict:-no result} (time-out, error or no run), see $$folder.log"; false; \
  fi

# $(call reset_proofs_spoil,UNIT) replaces the unit's file in the fault copy by its spoiled form, and marks
# the unit when its case is missing or changes nothing
define reset_proofs_spoil
	@sed -f tests/cases/reset_proofs/$(1).sed $(RESET_PROOFS_RTL)/$(reset_proofs_file_$(1)) \
	  > $(RESET_PROOFS_DIR)/fault/src/rtl/$(reset_proofs_file_$(1)) 2> $(RESET_PROOFS_DIR)/fault/unspoiled_$(1) && \
	  ! cmp -s $(RESET_PROOFS_RTL)/$(reset_proofs_file_$(1)) $(RESET_PROOFS_DIR)/fault/src/rtl/$(reset_proofs_file_$(1)) && \
	  rm $(RESET_PROOFS_DIR)/fault/unspoiled_$(1) || true

endef

.PHONY: reset-proofs reset-proofs-fault

reset-proofs reset-proofs-fault: release-2.0-sources

reset-proofs:
	$(call reset_proofs_sources,$(RESET_PROOFS_DIR))
	$(call reset_proofs_run,$(RESET_PROOFS_DIR),$(RESET_PROOFS_UNITS))
	@status=0; \
	$(foreach unit,$(RESET_PROOFS_UNITS),{ $(call reset_proofs_summary,$(RESET_PROOFS_DIR),$(unit)); } || status=1;) \
	exit $$status

# every case takes the awake term out of one gate's enable of its own unit, so all stand in one copy. a
# case passes only when its unit's proof ends in a counterexample.
reset-proofs-fault:
	@rm -f $(RESET_PROOFS_DIR)/fault/unspoiled_*
	$(call reset_proofs_sources,$(RESET_PROOFS_DIR)/fault)
	$(foreach unit,$(RESET_PROOFS_FAULT_UNITS),$(call reset_proofs_spoil,$(unit)))
	$(call reset_proofs_run,$(RESET_PROOFS_DIR)/fault,$(RESET_PROOFS_FAULT_UNITS))
	@status=0; \
	$(foreach unit,$(RESET_PROOFS_FAULT_UNITS),\
	  if [ -f $(RESET_PROOFS_DIR)/fault/unspoiled_$(unit) ]; then \
	    echo "FAIL reset proof fault $(unit): tests/cases/reset_proofs/$(unit).sed is missing or changes nothing in $(reset_proofs_file_$(unit))"; status=1; \
	  elif verdict=$$( $(call reset_proofs_summary,$(RESET_PROOFS_DIR)/fault,$(unit)) ); \
	     [ "$${verdict#FAIL reset proof $(unit): counterexample}" != "$$verdict" ]; then \
	    echo "PASS reset proof fault $(unit): $${verdict#FAIL reset proof $(unit): }"; \
	  else \
	    echo "FAIL reset proof fault $(unit): the spoiled copy gave $$verdict"; status=1; \
	  fi;) \
	exit $$status
