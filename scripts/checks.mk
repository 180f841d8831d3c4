# the project's own sign-off scripts, run by the flow's make with its variables
include $(PROJECT_DIR)/tools/checks.mk

CHECKS_DIR ?= $(PROJECT_DIR)/build/checks
CHECKS_SCRIPTS := $(PROJECT_DIR)/scripts
CHECKED_DEF ?= $(RESULTS_DIR)/6_final.def
CHECKED_GDS ?= $(RESULTS_DIR)/6_final.gds
CHECKED_RTL ?= $(PROJECT_DIR)/rtl
CHECKED_EXTRA_SDC ?=
CHECKED_PARASITICS ?= $(PROJECT_DIR)/build/signoff/$(DESIGN_NAME)/parasitics
# macros on an earlier clock branch: master, least and most lead in ns
CHECKED_MACRO_LEAD ?=
# benches of the top, which another level takes as copies that name its own top
SCAN_SHIFT_BENCH ?= $(PROJECT_DIR)/tests/scan_shift_tb.sv
FOUR_STATE_BENCH ?= $(PROJECT_DIR)/tests/four_state_tb.sv

# a spoiled copy of a layout takes the flow's reports and extraction of the layout it stands for
CHECKED_STAGE_DEF ?= $(CHECKED_DEF)

# modes and corners
# each timing script runs once for every mode and corner, with that corner's Liberty files alone.
CHECK_SDC_func := $(PROJECT_DIR)/constraints/kiruna_drs.sdc $(CHECKED_EXTRA_SDC)
CHECK_SDC_shift := $(PROJECT_DIR)/constraints/kiruna_drs_shift.sdc $(CHECKED_EXTRA_SDC)
CHECK_LIBS_slow := $(SLOW_LIB_FILES)
CHECK_LIBS_typ := $(TYP_LIB_FILES)
CHECK_LIBS_fast := $(FAST_LIB_FILES)
CHECK_SCENES := func:slow func:typ func:fast shift:slow shift:typ shift:fast

# parasitics of each corner: the sign-off run's extraction, else the flow's, else none
# the sign-off run's files are taken only when they are newer than the layout, since a later
# layout leaves them behind until the next run.
final_spef := $(wildcard $(RESULTS_DIR)/6_final.spef)
signoff_spef = $(firstword $(wildcard $(CHECKED_PARASITICS)/$(1)*.spef))
fresh_spef = $(if $(1),$(shell [ $(1) -nt $(CHECKED_STAGE_DEF) ] && echo $(1)))
spef_of = $(firstword $(call fresh_spef,$(call signoff_spef,$(1))) \
  $(if $(filter $(RESULTS_DIR)/6_final.def,$(CHECKED_STAGE_DEF)),$(final_spef)))

# $(call each_scene,SCRIPT,ROWS,LOGS) runs a timing script at every mode and corner, and leaves
# status=1 behind if any run failed.
scene_mode = $(word 1,$(subst :, ,$(1)))
scene_corner = $(word 2,$(subst :, ,$(1)))
scene_run = ; CHECKED_MODE=$(call scene_mode,$(3)) CHECKED_CORNER=$(call scene_corner,$(3)) CHECKED_SDC="$(CHECK_SDC_$(call scene_mode,$(3)))" CHECKED_LIBS="$(CHECK_LIBS_$(call scene_corner,$(3)))" CHECKED_SPEF="$(call spef_of,$(call scene_corner,$(3)))" CHECKED_DEF=$(CHECKED_DEF) CHECKED_ROWS=$(2) CHECKED_MACRO_LEAD="$(CHECKED_MACRO_LEAD)" $(OPENROAD_CMD) $(1) > $(4)_$(subst :,_,$(3)).log 2>&1 || status=1
each_scene = rm -f $(2); touch $(2); status=0$(foreach scene,$(CHECK_SCENES),$(call scene_run,$(1),$(2),$(scene),$(3)))

# $(call needs,FILE,NAME) fails the script NAME when its input is missing
needs = [ -f $(1) ] || { echo "FAIL $(2): no $(1)"; exit 1; }

.PHONY: check-scan-shift check-four-state check-clock-tree check-hold-share check-utilization \
  check-topmetal2 check-clock-slew

# scan shift through every chain
cell_models := $(CHECKS_DIR)/cell_models.v
stdcell_typ_lib := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_models ?= $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

# the clock gate has no function in Liberty, so read_liberty leaves it out and the model in
# tests/ stands in for it.
$(cell_models): $(stdcell_typ_lib)
	@mkdir -p $(@D)
	@yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $(@D)/cell_models.log 2>&1

check-scan-shift: $(cell_models)
	@$(call needs,$(CHECKED_DEF),scan shift)
	@mkdir -p $(CHECKS_DIR)/scan_shift
	@CHECKED_DEF=$(CHECKED_DEF) CHECKED_NETLIST=$(CHECKS_DIR)/scan_shift/netlist.v \
	  CHECKED_CHAINS=$(CHECKS_DIR)/scan_shift/chains.txt \
	  $(OPENROAD_CMD) $(CHECKS_SCRIPTS)/scan_chains.tcl > $(CHECKS_DIR)/scan_shift/chains.log 2>&1 \
	  || { grep -h '^scan chain' $(CHECKS_DIR)/scan_shift/chains.log; \
	       grep -h '^FAIL' $(CHECKS_DIR)/scan_shift/chains.log || \
	         echo "FAIL scan shift: the chains could not be traced, see $(CHECKS_DIR)/scan_shift/chains.log"; \
	       exit 1; }
	@{ echo +define+FUNCTIONAL; for model in $(sram_models) $(cell_models); do echo "-v $$model"; done; \
	   echo $(PROJECT_DIR)/tests/clock_gate_model.v; echo $(CHECKS_DIR)/scan_shift/netlist.v; \
	   echo $(SCAN_SHIFT_BENCH); } > $(CHECKS_DIR)/scan_shift/files.f
	@$(call simulate,$(CHECKS_DIR)/scan_shift/files.f,scan_shift_tb,$(CHECKS_DIR)/scan_shift/run.log,+chains=$(CHECKS_DIR)/scan_shift/chains.txt); \
	status=$$?; \
	sed -n -e 's/^ERROR: [^ ]*: //' -e '/^chain\|^PASS\|^FAIL/p' $(CHECKS_DIR)/scan_shift/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS scan shift' $(CHECKS_DIR)/scan_shift/run.log; then \
	  grep -q 'FAIL scan shift' $(CHECKS_DIR)/scan_shift/run.log || \
	    echo "FAIL scan shift: the simulation ended with $$status, see $(CHECKS_DIR)/scan_shift/run.log"; \
	  exit 1; \
	fi

# four-state simulation of the RTL
rtl_files = $(CHECKED_RTL)/drs_pkg.sv $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(CHECKED_RTL)/*.sv)))

check-four-state: $(cell_models)
	@mkdir -p $(CHECKS_DIR)/four_state
	@{ echo +define+FUNCTIONAL; for model in $(sram_models) $(cell_models); do echo "-v $$model"; done; \
	   echo $(PROJECT_DIR)/tests/clock_gate_model.v; for file in $(rtl_files); do echo $$file; done; \
	   echo $(FOUR_STATE_BENCH); } > $(CHECKS_DIR)/four_state/files.f
	@$(call simulate,$(CHECKS_DIR)/four_state/files.f,four_state_tb,$(CHECKS_DIR)/four_state/run.log,); \
	status=$$?; \
	sed -n -e 's/^ERROR: [^ ]*: //' -e '/^unknown\|^accepts\|^PASS\|^FAIL/p' $(CHECKS_DIR)/four_state/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS four-state' $(CHECKS_DIR)/four_state/run.log; then \
	  grep -q 'FAIL four-state' $(CHECKS_DIR)/four_state/run.log || \
	    echo "FAIL four-state: the simulation ended with $$status, see $(CHECKS_DIR)/four_state/run.log"; \
	  exit 1; \
	fi

# insertion delay and skew of each tree
check-clock-tree:
	@$(call needs,$(CHECKED_DEF),clock tree)
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@$(call each_scene,$(CHECKS_SCRIPTS)/clock_tree.tcl,$(CHECKS_DIR)/clock_tree.rpt,$(CHECKS_DIR)/clock_tree/run); \
	grep -h ': parasitics' $(CHECKS_DIR)/clock_tree/run_*.log | sort -u; \
	printf '%-6s %-5s %-9s %-5s %6s %8s %8s %8s  %s\n' mode corner clock tree pins latest earliest spread verdict; \
	cat $(CHECKS_DIR)/clock_tree.rpt; \
	grep -h '^macro lead' $(CHECKS_DIR)/clock_tree/run_*.log; \
	awk -v status=$$status '$$NF == "pass" || $$NF == "fail" { trees++; if ($$NF == "fail") failed++; \
	    if ($$6 > latest) latest = $$6; if ($$8 > spread) spread = $$8 } \
	  END { verdict = (failed || status || trees == 0) ? "FAIL" : "PASS"; \
	    printf "%s clock tree: latest %.3f ns, widest spread %.3f ns, %d of %d trees over a limit%s\n", \
	      verdict, latest, spread, failed, trees, (status && !failed) ? ", and a run ended in error" : ""; \
	    exit verdict == "FAIL" }' \
	  $(CHECKS_DIR)/clock_tree.rpt

# hold buffers and delay cells, and the hold report by domain pair
CHECK_HOLD_REPORT ?= $(CHECKS_DIR)/$(DESIGN_NAME)_hold.rpt

check-hold-share:
	@$(call needs,$(CHECKED_DEF),hold share)
	@mkdir -p $(CHECKS_DIR)/hold
	@CHECKED_DEF=$(CHECKED_DEF) $(OPENROAD_CMD) $(CHECKS_SCRIPTS)/hold_share.tcl > $(CHECKS_DIR)/hold/share.log 2>&1; \
	share=$$?; \
	$(call each_scene,$(CHECKS_SCRIPTS)/hold_pairs.tcl,$(CHECKS_DIR)/hold/pairs.txt,$(CHECKS_DIR)/hold/pairs); \
	{ grep -h '^PASS\|^FAIL' $(CHECKS_DIR)/hold/share.log; echo; \
	  grep -h ': parasitics' $(CHECKS_DIR)/hold/pairs_*.log | sort -u; \
	  printf '%-6s %-5s %-9s %-9s %9s  %s\n' mode corner launch capture slack endpoint; \
	  cat $(CHECKS_DIR)/hold/pairs.txt; } > $(CHECK_HOLD_REPORT); \
	cat $(CHECK_HOLD_REPORT); \
	if [ $$share -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/hold/share.log; then \
	  echo "FAIL hold share: the run ended with $$share, see $(CHECKS_DIR)/hold/share.log"; fi; \
	if [ $$status -ne 0 ]; then echo "FAIL hold report: a run failed, see $(CHECKS_DIR)/hold"; fi; \
	[ $$share -eq 0 ] && [ $$status -eq 0 ]

# utilization of the core
# the flow's report of a stage is named after its DEF, such as 6_final_func.rpt for 6_final.def
CHECKED_FLOORPLAN_LOG ?= $(LOG_DIR)/2_1_floorplan.log
CHECKED_AREA_LOG ?= $(REPORTS_DIR)/$(basename $(notdir $(CHECKED_STAGE_DEF)))_func.rpt

check-utilization:
	@$(call needs,$(CHECKED_DEF),utilization)
	@$(call needs,$(CHECKED_AREA_LOG),utilization)
	@$(call needs,$(CHECKED_FLOORPLAN_LOG),utilization)
	@mkdir -p $(CHECKS_DIR)
	@CHECKED_DEF=$(CHECKED_DEF) CHECKED_FLOORPLAN_LOG=$(CHECKED_FLOORPLAN_LOG) CHECKED_AREA_LOG=$(CHECKED_AREA_LOG) \
	  $(OPENROAD_CMD) $(CHECKS_SCRIPTS)/utilization.tcl > $(CHECKS_DIR)/utilization.log 2>&1; status=$$?; \
	grep -h '^PASS\|^FAIL' $(CHECKS_DIR)/utilization.log || \
	  echo "FAIL utilization: the run ended with $$status, see $(CHECKS_DIR)/utilization.log"; \
	[ $$status -eq 0 ]

# nothing on TopMetal2
check-topmetal2:
	@$(call needs,$(CHECKED_GDS),topmetal2)
	@$(PYTHON_EXE) $(CHECKS_SCRIPTS)/check_topmetal2.py --gds $(CHECKED_GDS) --top $(DESIGN_NAME) \
	  --lyp $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# slew on the clock paths
check-clock-slew:
	@$(call needs,$(CHECKED_DEF),clock slew)
	@mkdir -p $(CHECKS_DIR)/clock_slew
	@$(call each_scene,$(CHECKS_SCRIPTS)/clock_slew.tcl,$(CHECKS_DIR)/clock_slew.rpt,$(CHECKS_DIR)/clock_slew/run); \
	grep -h '^PASS\|^FAIL' $(CHECKS_DIR)/clock_slew/run_*.log | sort -u; \
	if [ -s $(CHECKS_DIR)/clock_slew.rpt ]; then \
	  printf '%-6s %-5s %-9s %8s %8s  %s\n' mode corner clock slew limit pin; cat $(CHECKS_DIR)/clock_slew.rpt; fi; \
	if [ $$status -ne 0 ]; then \
	  grep -q '^FAIL' $(CHECKS_DIR)/clock_slew/run_*.log || \
	    echo "FAIL clock slew: a run ended in error, see $(CHECKS_DIR)/clock_slew"; \
	  exit 1; \
	fi
