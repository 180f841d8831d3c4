# the test of a reset held from the first clock edge (tests/reset_start_tb.sv), on RTL and on a
# netlist, each from random starts in Verilator and in the team's simulator

ifeq ($(origin simulate_two_state),undefined)
include tools/checks.mk
endif

RESET_START_DIR ?= build/reset_start
RESET_START_BENCH := tests/reset_start_tb.sv
RESET_START_TOP := kiruna_drs_reset_start_tb

# release 2.0's sources and netlist unless named
RESET_START_RTL ?= $(sort $(wildcard build/release-2.0/src/rtl/*.sv))
RESET_START_NETLIST ?= build/release-2.0/flow/results/1_2_yosys.v

# runs as SEED:START. zero starts every register and memory at 0 and random draws them from the
# seed. test_mode starts the block in test mode for three scan_clk edges, so that every domain reset
# is low from before the first functional edge whatever the synchronizers start at.
RESET_START_RUNS ?= 1:zero 2:random 3:random 4:random 5:random \
  6:random,test_mode 7:random,test_mode 8:random,test_mode 9:random,test_mode
RESET_START_SIMULATORS ?= verilator two_state

reset_start_package = $(filter %/drs_pkg.sv,$(1)) $(filter-out %/drs_pkg.sv,$(1))
reset_start_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
reset_start_models := $(addprefix $(reset_start_sram)/, RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
reset_start_typ_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: reset-start reset-start-rtl reset-start-netlist reset-start-fault

reset-start: reset-start-rtl reset-start-netlist

# cell models from Liberty; the clock gate's state table has no function there, so
# tests/clock_gate_model.v stands in for it
$(RESET_START_DIR)/cell_models.v: $(reset_start_typ_lib)
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cell_models.log 2>&1

# $(call reset_start_sources,FOLDER,DESIGN_FILES) writes FOLDER/files.f and fails on a missing file
reset_start_sources = mkdir -p $(1) && \
  for file in $(2); do [ -f $$file ] || { echo "FAIL reset start: missing $$file"; exit 1; }; done && \
  [ -n "$(strip $(2))" ] || { echo "FAIL reset start: no design files in $(1)"; exit 1; }; \
  { echo +define+FUNCTIONAL; for model in $(reset_start_models) $(RESET_START_DIR)/cell_models.v; do \
      echo "-v $$model"; done; \
    echo tests/clock_gate_model.v; for file in $(2); do echo $$file; done; echo $(RESET_START_BENCH); } > $(1)/files.f

# $(call reset_start_run,FOLDER,LABEL) builds the bench in Verilator and runs every entry of
# RESET_START_RUNS in each simulator. Each run prints PASS or FAIL and the shell status is 1 on any
# FAIL; a run passes only if it ends with BENCH PASS and exits 0.
reset_start_run = status=0; \
  if echo " $(RESET_START_SIMULATORS) " | grep -q ' verilator '; then \
    verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique -DFUNCTIONAL \
      -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
      --top-module $(RESET_START_TOP) --Mdir $(1)/verilator -o bench -j 2 -CFLAGS -O1 \
      -f $(1)/files.f > $(1)/verilator.log 2>&1 || { echo "FAIL reset start, $(2): Verilator build, see $(1)/verilator.log"; exit 1; }; \
  fi; \
  for simulator in $(RESET_START_SIMULATORS); do \
    for run in $(RESET_START_RUNS); do \
      seed=$${run%%:*}; start=$${run\#*:}; args="+seed=$$seed"; \
      name=$$simulator-$$seed-$$(echo $$start | tr ',' '-'); log=$(1)/$$name.log; \
      case $$start in *test_mode*) args="$$args +start_in_test_mode";; esac; \
      case $$start in zero) label="zero start";; random) label="random start";; *) label="random start through test mode";; esac; \
      begin=$$(date +%s.%N); \
      if [ $$simulator = verilator ]; then \
        case $$start in random*) args="$$args +verilator+rand+reset+2 +verilator+seed+$$seed";; esac; \
        $(1)/verilator/bench $$args > $$log 2>&1; code=$$?; \
      else \
        case $$start in random*) kind=random:$$seed;; *) kind=0;; esac; \
        $(call simulate_two_state,$(1)/files.f,$(RESET_START_TOP),$$log,$$args,$$kind,kiruna_drs); code=$$?; \
      fi; \
      seconds=$$(echo "$$(date +%s.%N) $$begin" | awk '{printf "%.2f", $$1 - $$2}'); \
      if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $$log | grep -v '^ *$$' | tail -1)" = "BENCH PASS" ]; then \
        echo "PASS reset start, $(2), $$simulator, seed $$seed, $$label, $$seconds s"; \
      else \
        echo "FAIL reset start, $(2), $$simulator, seed $$seed, $$label, $$seconds s, see $$log"; \
        grep -m 3 '^ERROR' $$log; status=1; \
      fi; \
    done; \
  done

reset-start-rtl: $(RESET_START_DIR)/cell_models.v
	@$(call reset_start_sources,$(RESET_START_DIR)/rtl,$(call reset_start_package,$(RESET_START_RTL)))
	@$(call reset_start_run,$(RESET_START_DIR)/rtl,rtl); exit $$status

reset-start-netlist: $(RESET_START_DIR)/cell_models.v
	@$(call reset_start_sources,$(RESET_START_DIR)/netlist,$(RESET_START_NETLIST))
	@$(call reset_start_run,$(RESET_START_DIR)/netlist,$(notdir $(RESET_START_NETLIST))); exit $$status

# the RTL with one clock gate's awake term taken out of its enable, a copy for each case: the bench
# must fail on every one
RESET_START_CASES ?= $(sort $(wildcard tests/cases/reset_start/*.sed))

reset-start-fault: $(addprefix reset-start-fault-,$(basename $(notdir $(RESET_START_CASES))))

reset-start-fault-%: $(RESET_START_DIR)/cell_models.v
	@rm -rf $(RESET_START_DIR)/fault/$*; mkdir -p $(RESET_START_DIR)/fault/$*/rtl
	@[ -n "$(strip $(RESET_START_RTL))" ] || { echo "FAIL reset start fault: no RTL files"; exit 1; }; \
	changed=0; for file in $(RESET_START_RTL); do \
	  copy=$(RESET_START_DIR)/fault/$*/rtl/$$(basename $$file); \
	  sed -E -f tests/cases/reset_start/$*.sed $$file > $$copy || exit 1; cmp -s $$file $$copy || changed=1; \
	done; \
	if [ $$changed -eq 0 ]; then echo "FAIL reset start fault: $*.sed changes nothing"; exit 1; fi
	@$(call reset_start_sources,$(RESET_START_DIR)/fault/$*,$(call reset_start_package,$(addprefix $(RESET_START_DIR)/fault/$*/rtl/,$(notdir $(RESET_START_RTL)))))
	@$(call reset_start_run,$(RESET_START_DIR)/fault/$*,$*); \
	if [ $$status -eq 0 ]; then echo "FAIL reset start fault: the bench passed $*.sed"; exit 1; fi; \
	echo "PASS reset start fault: the bench fails on $*.sed"
