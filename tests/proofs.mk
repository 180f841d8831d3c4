# runs of the verification that the sign-off command does not make: the predictor against its model
# on the RTL, and the proofs that mutants 18 and 90 change no output

include tools/checks.mk

VERIFICATION_DIR ?= build/verification
VERIFICATION_CASES := tests/cases/verification

# another release's design description and bench can be named instead
PREDICTOR_DESIGN ?= design.json
PREDICTOR_BENCH ?= tb
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(r.replace(' ', ',') for r in json.load(open('$(PREDICTOR_DESIGN)'))['bench']['plusargs']))")

.PHONY: verification predictor-model proofs proof-start-fill proof-queue-awake

verification: predictor-model proofs

# every bench run on the RTL with the probe in the predictor, which only the RTL has
sram_verilog := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
verification_models := $(addprefix $(sram_verilog)/, RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
verification_typ_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# PREDICTOR_RTL can name the files of a mutated copy instead
PREDICTOR_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(PREDICTOR_DESIGN)'))['files']))")

$(VERIFICATION_DIR)/cell_models.v: $(verification_typ_lib)
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cell_models.log 2>&1

predictor-model: $(VERIFICATION_DIR)/cell_models.v
	@mkdir -p $(VERIFICATION_DIR)/predictor
	@{ echo +define+FUNCTIONAL; for model in $(verification_models) $(VERIFICATION_DIR)/cell_models.v; do echo "-v $$model"; done; \
	   echo tests/clock_gate_model.v; for file in $(PREDICTOR_RTL); do echo $$file; done; \
	   echo $(PREDICTOR_BENCH)/drs_model.sv; echo $(PREDICTOR_BENCH)/drs_probe.sv; \
	   echo $(PREDICTOR_BENCH)/kiruna_drs_tb.sv; } > $(VERIFICATION_DIR)/predictor/files.f
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(VERIFICATION_DIR)/predictor/$$(echo $$run | tr -c 'a-z0-9_=\n' '_').log; \
	  $(call simulate,$(VERIFICATION_DIR)/predictor/files.f,kiruna_drs_tb,$$log,$$(echo $$run | tr ',' ' ') +period_ns=8.316); \
	  if [ $$? -eq 0 ] && tail -1 $$log | grep -q '^BENCH PASS' && grep -q '^predictor model' $$log; then \
	    echo "PASS predictor model, $$run: $$(sed -n 's/^predictor model: //p' $$log)"; \
	  else \
	    echo "FAIL predictor model, $$run, see $$log"; grep -m 5 '^ERROR' $$log; status=1; \
	  fi; \
	done; \
	grep -h '^FIGURE occupancy_update_cycles' $(VERIFICATION_DIR)/predictor/_test=workload.log || status=1; \
	exit $$status

# mutant 18: a miter of the receive start and its mutated copy from a start of zeros, on abc's dprove and
# then pdr. mutant 90: the accept queue and its copy by k-induction, with the invariants in the harness.
# START_FILL_SED and QUEUE_AWAKE_SED can name another mutation, to see a proof fail.
START_FILL_SED ?= $(VERIFICATION_CASES)/start_fill_mutant.sed
QUEUE_AWAKE_SED ?= $(VERIFICATION_CASES)/queue_awake_mutant.sed

proofs: proof-start-fill proof-queue-awake

proof-start-fill:
	@mkdir -p $(VERIFICATION_DIR)/start_fill
	@sed -f $(START_FILL_SED) rtl/drs_rx_start.sv > $(VERIFICATION_DIR)/start_fill/drs_rx_start_mutant.sv
	@yosys -q -l $(VERIFICATION_DIR)/start_fill/yosys.log -p "read_slang rtl/drs_pkg.sv rtl/drs_reset_sync.sv \
	  rtl/drs_sync.sv rtl/drs_bx_timer.sv rtl/drs_rx_control.sv rtl/drs_rx_start.sv \
	  $(VERIFICATION_DIR)/start_fill/drs_rx_start_mutant.sv $(VERIFICATION_CASES)/start_fill_miter.sv --top start_fill_miter; \
	  script $(VERIFICATION_CASES)/miter.ys; write_aiger $(VERIFICATION_DIR)/start_fill/miter.aig" > /dev/null 2>&1
	@rm -f $(VERIFICATION_DIR)/start_fill/sm01.aig $(VERIFICATION_DIR)/start_fill/pdr.log
	@cd $(VERIFICATION_DIR)/start_fill && yosys-abc -c "read_aiger miter.aig; dprove" > dprove.log 2>&1; \
	if grep -q 'Networks are equivalent' dprove.log; then \
	  echo "PASS start fill: mutant 18 changes no output (dprove)"; \
	elif grep -q 'UNDECIDED' dprove.log && [ -f sm01.aig ]; then \
	  timeout 1500 yosys-abc -c "read_aiger sm01.aig; pdr -T 1200" > pdr.log 2>&1; \
	  if grep -q 'Property proved' pdr.log; then echo "PASS start fill: mutant 18 changes no output (pdr)"; \
	  else echo "FAIL start fill: $$(grep -h 'Property\|Output\|timeout\|Reached' pdr.log | tail -1)"; exit 1; fi; \
	else \
	  echo "FAIL start fill: $$(grep -h 'Networks are' dprove.log)"; exit 1; \
	fi

proof-queue-awake:
	@mkdir -p $(VERIFICATION_DIR)/queue_awake
	@sed -f $(QUEUE_AWAKE_SED) rtl/drs_accept_queue.sv > $(VERIFICATION_DIR)/queue_awake/drs_accept_queue_mutant.sv
	@sby -f -d $(VERIFICATION_DIR)/queue_awake/sby $(VERIFICATION_CASES)/queue_awake.sby > $(VERIFICATION_DIR)/queue_awake/sby.log 2>&1; \
	if grep -q 'DONE (PASS' $(VERIFICATION_DIR)/queue_awake/sby.log; then \
	  echo "PASS queue awake: mutant 90 changes no output (k-induction)"; \
	else \
	  echo "FAIL queue awake: $$(grep -h 'failed assertion\|DONE' $(VERIFICATION_DIR)/queue_awake/sby.log | head -2 | tr '\n' ' ')"; exit 1; \
	fi
