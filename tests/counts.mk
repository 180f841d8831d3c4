# the bench of event flags around a receive restart and of the counters' carry into their upper
# half (tests/counts_tb.sv), on the RTL in Verilator

ifeq ($(origin simulate),undefined)
include tools/checks.mk
endif

COUNTS_DIR ?= build/counts
COUNTS_BENCH := tests/counts_tb.sv
COUNTS_TOP := kiruna_drs_counts_tb

# release 2.0's sources unless named, for example a mutated copy
COUNTS_RTL ?= $(sort $(wildcard build/release-2.0/src/rtl/*.sv))
COUNTS_RUNS ?= test=lost_carry test=restart,seed=1 test=restart,seed=2 test=restart,seed=3
COUNTS_SIMULATORS ?= verilator four_state

counts_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
counts_models := $(addprefix $(counts_sram)/, RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
counts_typ_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: counts-rtl

# cell models from Liberty, with tests/clock_gate_model.v for the clock gate, whose state table
# has no function there
$(COUNTS_DIR)/cell_models.v: $(counts_typ_lib)
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cell_models.log 2>&1

# each run in each simulator prints PASS or FAIL with its time, and the target fails on any FAIL.
# A run passes only if it exits 0 and its last line is BENCH PASS.
counts-rtl: $(COUNTS_DIR)/cell_models.v
	@mkdir -p $(COUNTS_DIR)/rtl
	@[ -n "$(strip $(COUNTS_RTL))" ] || { echo "FAIL counts: no design files"; exit 1; }; \
	for file in $(COUNTS_RTL); do [ -f $$file ] || { echo "FAIL counts: missing $$file"; exit 1; }; done; \
	{ echo +define+FUNCTIONAL; for model in $(counts_models) $(COUNTS_DIR)/cell_models.v; do echo "-v $$model"; done; \
	  echo tests/clock_gate_model.v; for file in $(filter %/drs_pkg.sv,$(COUNTS_RTL)) \
	  $(filter-out %/drs_pkg.sv,$(COUNTS_RTL)); do echo $$file; done; echo $(COUNTS_BENCH); } > $(COUNTS_DIR)/rtl/files.f
	@if echo " $(COUNTS_SIMULATORS) " | grep -q ' verilator '; then \
	  verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
	    -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module $(COUNTS_TOP) --Mdir $(COUNTS_DIR)/rtl/verilator -o bench -j 2 \
	    -CFLAGS -O1 -f $(COUNTS_DIR)/rtl/files.f > $(COUNTS_DIR)/rtl/verilator.log 2>&1 || \
	    { echo "FAIL counts: Verilator build, see $(COUNTS_DIR)/rtl/verilator.log"; exit 1; }; \
	fi
	@status=0; \
	for simulator in $(COUNTS_SIMULATORS); do \
	  for run in $(COUNTS_RUNS); do \
	    log=$(COUNTS_DIR)/rtl/$$simulator-$$(echo $$run | tr ',=' '-_').log; \
	    args="$$(echo "+$$run" | sed 's/,/ +/g') +period_ns=8.316"; \
	    begin=$$(date +%s.%N); \
	    if [ $$simulator = verilator ]; then \
	      $(COUNTS_DIR)/rtl/verilator/bench $$args > $$log 2>&1; code=$$?; \
	    else \
	      $(call simulate,$(COUNTS_DIR)/rtl/files.f,$(COUNTS_TOP),$$log,$$args); code=$$?; \
	    fi; \
	    seconds=$$(echo "$$(date +%s.%N) $$begin" | awk '{printf "%.1f", $$1 - $$2}'); \
	    if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1)" = "BENCH PASS" ]; then \
	      echo "PASS counts, $$simulator, $$run, $$seconds s"; \
	    else \
	      echo "FAIL counts, $$simulator, $$run, $$seconds s, see $$log"; grep -m 3 '^ERROR' $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status
