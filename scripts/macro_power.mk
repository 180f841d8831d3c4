# internal power of the nine macros from their accesses in the workload run, which stands in for
# sign-off's figure: sign-off prices each access by the product of its enables' probabilities

ifeq ($(origin macro_access_sim),undefined)
include tools/macro_access.mk
endif

MACRO_POWER_PYTHON ?= $(or $(PYTHON_EXE),python3)
MACRO_POWER_DIR ?= build/macro_power
macro_power_sram := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
macro_power_cells := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# sign-off's power run: [power] workload of the configuration at the clk_core period
MACRO_POWER_RUN ?= +test=workload +period_ns=8.316
MACRO_POWER_LB_SCOPE ?= u_macro

.PHONY: macro-power macro-power-2.3 macro-power-long-1.2 macro-power-2.2 macro-power-long-1.1 macro-power-2.1 macro-power-long-1.0 macro-power-case

$(MACRO_POWER_DIR)/cell_models.v: $(macro_power_cells)
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cell_models.log 2>&1

macro-power-2.3: release-2.3-sources release-2.3-bench
	@$(MAKE) --no-print-directory macro-power MACRO_POWER_LABEL=macro-power-2.3 \
	  MACRO_POWER_DESIGN=designs/kiruna_drs-2.3.json MACRO_POWER_SIGNOFF=build/signoff/kiruna_drs-2.3 \
	  MACRO_POWER_LB=RM_IHPSG13_1P_512x64_c2_bm_bist MACRO_POWER_OUT=$(MACRO_POWER_DIR)/2.3

macro-power-long-1.2: long-1.2-sources long-1.2-bench
	@$(MAKE) --no-print-directory macro-power MACRO_POWER_LABEL=macro-power-long-1.2 \
	  MACRO_POWER_DESIGN=designs/kiruna_drs_long-1.2.json MACRO_POWER_SIGNOFF=build/signoff/kiruna_drs_long-1.2 \
	  MACRO_POWER_LB=RM_IHPSG13_1P_1024x64_c2_bm_bist MACRO_POWER_LB_SCOPE=g_macro.u_macro \
	  MACRO_POWER_OUT=$(MACRO_POWER_DIR)/long-1.2

macro-power-2.2: release-2.2-sources release-2.2-bench
	@$(MAKE) --no-print-directory macro-power MACRO_POWER_LABEL=macro-power-2.2 \
	  MACRO_POWER_DESIGN=designs/kiruna_drs-2.2.json MACRO_POWER_SIGNOFF=build/signoff/kiruna_drs-2.2 \
	  MACRO_POWER_LB=RM_IHPSG13_1P_512x64_c2_bm_bist MACRO_POWER_OUT=$(MACRO_POWER_DIR)/2.2

macro-power-long-1.1: long-1.1-sources long-1.1-bench
	@$(MAKE) --no-print-directory macro-power MACRO_POWER_LABEL=macro-power-long-1.1 \
	  MACRO_POWER_DESIGN=designs/kiruna_drs_long-1.1.json MACRO_POWER_SIGNOFF=build/signoff/kiruna_drs_long-1.1 \
	  MACRO_POWER_LB=RM_IHPSG13_1P_1024x64_c2_bm_bist MACRO_POWER_LB_SCOPE=g_macro.u_macro \
	  MACRO_POWER_OUT=$(MACRO_POWER_DIR)/long-1.1

macro-power-2.1: release-2.0-sources release-2.0.1-sources
	@$(MAKE) --no-print-directory macro-power MACRO_POWER_LABEL=macro-power-2.1 \
	  MACRO_POWER_DESIGN=designs/kiruna_drs-2.1.json MACRO_POWER_SIGNOFF=build/signoff/kiruna_drs-2.1 \
	  MACRO_POWER_LB=RM_IHPSG13_1P_512x64_c2_bm_bist MACRO_POWER_OUT=$(MACRO_POWER_DIR)/2.1

macro-power-long-1.0: long-1.0-sources long-1.0-bench
	@$(MAKE) --no-print-directory macro-power MACRO_POWER_LABEL=macro-power-long-1.0 \
	  MACRO_POWER_DESIGN=designs/kiruna_drs_long.json MACRO_POWER_SIGNOFF=build/signoff/kiruna_drs_long-1.0 \
	  MACRO_POWER_LB=RM_IHPSG13_1P_1024x64_c2_bm_bist MACRO_POWER_LB_SCOPE=g_macro.u_macro \
	  MACRO_POWER_OUT=$(MACRO_POWER_DIR)/long-1.0

# a run passes only if it exits 0 and its last line is BENCH PASS
macro-power: $(MACRO_POWER_DIR)/cell_models.v
	@test -n "$(MACRO_POWER_LABEL)" -a -n "$(MACRO_POWER_DESIGN)" -a -n "$(MACRO_POWER_SIGNOFF)" \
	  -a -n "$(MACRO_POWER_LB)" -a -n "$(MACRO_POWER_OUT)" || \
	  { echo "FAIL macro-power: set MACRO_POWER_LABEL, _DESIGN, _SIGNOFF, _LB and _OUT"; exit 1; }
	@mkdir -p $(MACRO_POWER_OUT)
	@$(MACRO_POWER_PYTHON) scripts/macro_power.py files --label $(MACRO_POWER_LABEL) \
	  --design $(MACRO_POWER_DESIGN) --models $(macro_power_sram)/verilog --cells $< \
	  --clock-gate tests/clock_gate_model.v --monitor tests/macro_access --lb-scope $(MACRO_POWER_LB_SCOPE) \
	  --out $(MACRO_POWER_OUT)/files.f
	@rm -f $(MACRO_POWER_OUT)/counts.txt; \
	$(call macro_access_sim,$(MACRO_POWER_OUT)/files.f,$(MACRO_POWER_OUT)/workload.log,$(MACRO_POWER_RUN) \
	  +macro_counts=$(MACRO_POWER_OUT)/counts.txt); code=$$?; \
	if [ $$code -ne 0 ] || [ "$$(grep -v '^- ' $(MACRO_POWER_OUT)/workload.log | grep -v '^ *$$' | tail -1)" != "BENCH PASS" ]; then \
	  echo "FAIL $(MACRO_POWER_LABEL):workload: exit $$code, see $(MACRO_POWER_OUT)/workload.log"; exit 1; fi; \
	echo "PASS $(MACRO_POWER_LABEL):workload: BENCH PASS, counts in $(MACRO_POWER_OUT)/counts.txt"
	@$(MACRO_POWER_PYTHON) scripts/macro_power.py figures --label $(MACRO_POWER_LABEL) \
	  --signoff $(MACRO_POWER_SIGNOFF) --counts $(MACRO_POWER_OUT)/counts.txt --liberty-dir $(macro_power_sram)/lib \
	  --expect-cell 'u_latency_buffer/*=$(MACRO_POWER_LB)' --out $(MACRO_POWER_OUT)

# spoiled copies of release 2.3's counts, each of which must fail with the line its first line names
macro-power-case: macro-power-2.3
	@status=0; mkdir -p $(MACRO_POWER_DIR)/cases; \
	for case in tests/macro_access/cases/*.awk; do \
	  name=$$(basename $$case .awk); expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  copy=$(MACRO_POWER_DIR)/cases/$$name.txt; log=$(MACRO_POWER_DIR)/cases/$$name.log; \
	  awk -f $$case $(MACRO_POWER_DIR)/2.3/counts.txt > $$copy; \
	  if [ -z "$$expected" ] || cmp -s $$copy $(MACRO_POWER_DIR)/2.3/counts.txt; then \
	    echo "FAIL macro-power-case: $$name names no failure or changes nothing"; status=1; continue; fi; \
	  if $(MACRO_POWER_PYTHON) scripts/macro_power.py figures --label macro-power-case \
	      --signoff build/signoff/kiruna_drs-2.3 --counts $$copy --liberty-dir $(macro_power_sram)/lib \
	      --out $(MACRO_POWER_DIR)/cases/$$name > $$log 2>&1; then \
	    echo "FAIL macro-power-case: $$name passed a spoiled count"; status=1; \
	  elif grep -qF "$$expected" $$log; then \
	    echo "PASS macro-power-case: $$name fails with: $$(grep -F -m 1 "$$expected" $$log)"; \
	  else \
	    echo "FAIL macro-power-case: $$name fails, but not with '$$expected', see $$log"; status=1; fi; \
	done; \
	exit $$status
