# the derivative's RTL is release 2.0's with the patch of long/1.0, in which the top takes the
# row count of the latency buffer as a parameter. only the rtl folder is written here.
LONG10_SRC := build/long-1.0/src
LONG10_RTL := $(addprefix $(LONG10_SRC)/rtl/,drs_pkg.sv drs_clock_mux.sv drs_reset_sync.sv drs_sync.sv \
  drs_clock_gate.sv drs_bx_timer.sv drs_rx_fifo.sv drs_rx_control.sv drs_rx_start.sv drs_lb_sram.sv \
  drs_latency_buffer.sv drs_accept_queue.sv drs_readout.sv drs_lane_packer.sv drs_dr_sram.sv \
  drs_derandomizer.sv drs_occupancy_predictor.sv drs_crc16.sv drs_link_scheduler.sv drs_fb_sram.sv \
  drs_uplink_tx.sv drs_axi_slave.sv drs_config_regs.sv drs_counters.sv kiruna_drs_long.sv)

INPUTS_long10_sources := $(RTL) $(R11_PATCHES) release/2.0/rtl.patch long/1.0/rtl.patch
.PHONY: long-1.0-sources
long-1.0-sources: $(STAMPS)/long10_sources.done

# the top is renamed before the patch, so the patch shows only what the row count changes
$(STAMPS)/long10_sources.sum: $(STAMPS)/r20_sources.done
$(STAMPS)/long10_sources.done: $(STAMPS)/long10_sources.sum
	rm -rf $(LONG10_SRC)/rtl
	mkdir -p $(LONG10_SRC)
	cp -r $(R20_SRC)/rtl $(LONG10_SRC)/
	mv $(LONG10_SRC)/rtl/kiruna_drs.sv $(LONG10_SRC)/rtl/kiruna_drs_long.sv
	patch -s -p1 -d $(LONG10_SRC) < long/1.0/rtl.patch
	[ "$$(ls $(LONG10_SRC)/rtl)" = "$$(ls $(LONG10_RTL) | xargs -n 1 basename | sort)" ]
	@touch $@

# lint of the derivative with the kit's cell and macro models, at 1,024 rows and at 512
LONG10_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LONG10_LINT_MODELS = $(addprefix $(LONG10_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v) \
  $(addprefix $(LONG10_KIT)/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v)

.PHONY: long-1.0-lint
LONG10_LINT_ROWS ?= 1024 512
long-1.0-lint: $(STAMPS)/long10_sources.done
	@mkdir -p build/long-1.0/lint
	@for rows in $(LONG10_LINT_ROWS); do \
	  verilator --lint-only -Wall -Wno-SPECIFYIGN -Wno-EOFNEWLINE -Wno-TIMESCALEMOD --top-module kiruna_drs_long \
	    -GROWS=$$rows $(LONG10_RTL) $(LONG10_LINT_MODELS) > build/long-1.0/lint/lint_$$rows.log 2>&1; \
	  grep '^%' build/long-1.0/lint/lint_$$rows.log | grep -v '$(LONG10_KIT)' | grep -v '^%Error: Exiting' \
	    > build/long-1.0/lint/lint_$$rows.txt; \
	  if grep -q '^%Error' build/long-1.0/lint/lint_$$rows.txt; then \
	    cat build/long-1.0/lint/lint_$$rows.txt; echo "FAIL lint at $$rows rows"; exit 1; fi; \
	  echo "PASS lint at $$rows rows, warnings outside the kit's models:"; sed 's/^/  /' build/long-1.0/lint/lint_$$rows.txt; \
	done

# formal comparison of the derivative at 512 rows with release 2.0's RTL: every output, register and
# macro pin. the spoiled cases must fail it, latency_max.sed with a counterexample from reset and
# row_clock.sed in the check of the registers' clocks.
LONG10_EQUIVALENCE := build/long-1.0/rtl_equivalence
LONG10_EQUIVALENCE_BUDGET_S ?= 600
LONG10_COUNTEREXAMPLE_STEPS ?= 12
LONG10_PROVE = PDK_ROOT=$(PDK_ROOT) EQUIVALENCE_BUDGET_S=$(LONG10_EQUIVALENCE_BUDGET_S) \
  timeout $(LONG10_EQUIVALENCE_BUDGET_S) yosys -q -c tests/long_equivalence/equivalence.tcl
LONG10_REGISTERS = python3 tests/long_equivalence/registers.py

.PHONY: long-1.0-rtl-equivalence long-1.0-rtl-equivalence-fault
long-1.0-rtl-equivalence: $(STAMPS)/long10_sources.done $(STAMPS)/r20_sources.done
	@rm -rf $(LONG10_EQUIVALENCE)/proof
	@mkdir -p $(LONG10_EQUIVALENCE)/proof
	@if GOLD_FILES="$(R20_RTL)" GATE_FILES="$(LONG10_RTL)" EQUIVALENCE_MODE=proof \
	  EQUIVALENCE_OUT=$(LONG10_EQUIVALENCE)/proof $(LONG10_PROVE) -l $(LONG10_EQUIVALENCE)/proof/yosys.log \
	  > /dev/null 2>&1; then grep -A2 'Found' $(LONG10_EQUIVALENCE)/proof/status.txt; \
	else grep -A20 'Found' $(LONG10_EQUIVALENCE)/proof/status.txt 2>/dev/null | head -20; \
	  echo "FAIL rtl equivalence: not proven, see $(LONG10_EQUIVALENCE)/proof/yosys.log"; exit 1; fi
	@$(LONG10_REGISTERS) --gold $(LONG10_EQUIVALENCE)/proof/gold.json gold \
	  --gate $(LONG10_EQUIVALENCE)/proof/gate.json gate
	@echo "PASS rtl equivalence: kiruna_drs_long at 512 rows equals release 2.0's kiruna_drs"

long-1.0-rtl-equivalence-fault: $(STAMPS)/long10_sources.done $(STAMPS)/r20_sources.done
	@failed=0; \
	for case in tests/long_equivalence/*.sed; do \
	  name=$(LONG10_EQUIVALENCE)/$$(basename $$case .sed); \
	  rm -rf $$name; mkdir -p $$name; cp -r $(LONG10_SRC)/rtl $$name/; \
	  for file in $$name/rtl/*.sv; do sed -i -f $$case $$file; done; \
	  if diff -rq $(LONG10_SRC)/rtl $$name/rtl > /dev/null; then echo "FAIL $$case: changes nothing"; failed=1; continue; fi; \
	  files="$(subst $(LONG10_SRC)/rtl/,$$name/rtl/,$(LONG10_RTL))"; \
	  GOLD_FILES="$(R20_RTL)" GATE_FILES="$$files" EQUIVALENCE_MODE=proof EQUIVALENCE_OUT=$$name \
	    $(LONG10_PROVE) -l $$name/proof.log > /dev/null 2>&1; proof=$$?; \
	  if [ ! -s $$name/gate.json ]; then echo "FAIL $$case: the spoiled copy was not read"; failed=1; continue; fi; \
	  $(LONG10_REGISTERS) --gold $$name/gold.json gold --gate $$name/gate.json gate > $$name/registers.txt; registers=$$?; \
	  if [ $$proof -eq 0 ] && [ $$registers -eq 0 ]; then echo "FAIL $$case: the check passed a spoiled copy"; failed=1; \
	  elif [ $$proof -ne 0 ]; then \
	    if GOLD_FILES="$(R20_RTL)" GATE_FILES="$$files" EQUIVALENCE_MODE=counterexample EQUIVALENCE_OUT=$$name \
	      EQUIVALENCE_STEPS=$(LONG10_COUNTEREXAMPLE_STEPS) $(LONG10_PROVE) -l $$name/counterexample.log > /dev/null 2>&1; then \
	      echo "$$case: unequal as it must be, counterexample from reset in $$name/counterexample.vcd"; \
	      sed 's/^/  /' $$name/difference.txt; \
	    else echo "FAIL $$case: not proven, but no counterexample within $(LONG10_COUNTEREXAMPLE_STEPS) steps"; failed=1; fi; \
	  else echo "$$case: fails as it must in the check of the registers"; grep '^FAIL' $$name/registers.txt | head -3 | sed 's/^/  /'; fi; \
	done; \
	[ $$failed -eq 0 ]
