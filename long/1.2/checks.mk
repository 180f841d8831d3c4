# checks of the kiruna_drs_long 1.2 layout

# the floorplan and scan targets on the placed design and on the final layout with its spares
.PHONY: check-floorplan-long-1.2-placed check-floorplan-long-1.2-final check-floorplan-long-1.2-cases \
  equivalence-long-1.2 signoff-scripts-long-1.2 verification-long-1.2
check-floorplan-long-1.2-placed: $(STAMPS)/long12_place.done
	$(LONG12_FLOW) check-floorplan-long-1.0

check-floorplan-long-1.2-final: $(STAMPS)/long12_place.done $(STAMPS)/long12_release.done
	$(LONG12_FLOW) check-floorplan-long-1.0 PLACED_DEF_CHECKED=$(CURDIR)/$(LONG12_RELEASE_RESULTS)/6_final.def

# the placed design, each copy spoiled by a case under tests/cases/long_floorplan, must fail
check-floorplan-long-1.2-cases: $(STAMPS)/long12_place.done
	@mkdir -p $(LONG12)/cases/floorplan; failed=0; \
	for case in tests/cases/long_floorplan/*.sed; do \
	  name=$(LONG12)/cases/floorplan/$$(basename $$case .sed); \
	  expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  sed -E -f $$case $(LONG12_RESULTS)/3_place.def > $$name.def; \
	  if cmp -s $$name.def $(LONG12_RESULTS)/3_place.def; then echo "$$case: changes nothing"; failed=1; continue; fi; \
	  if $(LONG12_FLOW) check-floorplan-long-1.0 PLACED_DEF_CHECKED=$(CURDIR)/$$name.def > $$name.log 2>&1; then \
	    echo "$$case: the check passed a spoiled layout"; failed=1; \
	  elif [ -n "$$expected" ] && grep -q "^FAIL  $$expected" $$name.log; then \
	    echo "$$case: fails as it must"; grep '^FAIL' $$name.log; \
	  else echo "$$case: fails, but not with '$$expected'"; grep '^FAIL' $$name.log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# equivalence of the final netlist and the derivative's RTL
equivalence-long-1.2: $(STAMPS)/long12_release.done
	$(LONG12_FLOW) -f $(CURDIR)/tools/equivalence.mk EQUIVALENCE_DIR=$(CURDIR)/$(LONG12)/equivalence \
	  EQUIVALENCE_ODB=$(CURDIR)/$(LONG12_RELEASE_RESULTS)/6_final.odb do-equivalence

# the project's own sign-off scripts on the final layout and the sign-off run's parasitics, with
# the benches of the scan shift and the four-state run naming the derivative's top
LONG12_CHECKS := $(LONG12)/checks
LONG12_BENCHES := $(LONG12)/src/tests
LONG12_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x16_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
LONG12_CHECKS_FLOW = $(LONG12_RELEASE_FLOW) -f $(CURDIR)/scripts/checks.mk NUM_CORES=4 \
  CHECKS_DIR=$(CURDIR)/$(LONG12_CHECKS) CHECKED_DEF=$(CURDIR)/$(LONG12_RELEASE_RESULTS)/6_final.def \
  CHECKED_GDS=$(CURDIR)/$(LONG12_RELEASE_RESULTS)/6_final.gds CHECKED_RTL=$(CURDIR)/$(LONG12_SRC)/rtl \
  CHECKED_PARASITICS=$(CURDIR)/build/signoff/kiruna_drs_long-1.2/parasitics \
  CHECKED_FLOORPLAN_LOG=$(CURDIR)/$(LONG12)/flow/logs/2_1_floorplan.log \
  CHECKED_MACRO_LEAD="RM_IHPSG13_1P_1024x64_c2_bm_bist 0.15 0.40" sram_models="$(LONG12_SRAM_MODELS)" \
  SCAN_SHIFT_BENCH=$(CURDIR)/$(LONG12_BENCHES)/scan_shift_tb.sv FOUR_STATE_BENCH=$(CURDIR)/$(LONG12_BENCHES)/four_state_tb.sv

$(LONG12_BENCHES)/%_tb.sv: tests/%_tb.sv
	@mkdir -p $(@D)
	sed 's/^  kiruna_drs dut (/  kiruna_drs_long dut (/' $< > $@
	@grep -q '^  kiruna_drs_long dut (' $@ || { echo "FAIL benches: $< names no kiruna_drs dut"; rm $@; exit 1; }

signoff-scripts-long-1.2: $(STAMPS)/long12_release.done long-1.2-sources $(LONG12_BENCHES)/scan_shift_tb.sv \
    $(LONG12_BENCHES)/four_state_tb.sv
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(LONG12_CHECKS_FLOW) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff scripts of kiruna_drs_long 1.2:$$failed"; exit 1; fi; \
	echo "PASS signoff scripts of kiruna_drs_long 1.2: all $(words $(SIGNOFF_SCRIPTS))"

# a macro that arrives no earlier than its capture registers must fail the clock-tree script
signoff-scripts-long-1.2-case: $(STAMPS)/long12_release.done
	@mkdir -p $(LONG12_CHECKS)/cases
	@if $(LONG12_CHECKS_FLOW) CHECKS_DIR=$(CURDIR)/$(LONG12_CHECKS)/cases/macro_lead \
	    CHECKED_MACRO_LEAD="RM_IHPSG13_1P_1024x64_c2_bm_bist 0.60 0.80" check-clock-tree > $(LONG12_CHECKS)/cases/macro_lead.log 2>&1; then \
	  echo "macro_lead_too_short: the check passed a lead under its bound"; exit 1; \
	elif grep -q '^macro lead func slow: .* fail$$' $(LONG12_CHECKS)/cases/macro_lead.log; then \
	  echo "macro_lead_too_short: fails as it must"; grep -m 1 '^macro lead func slow: .* fail$$' $(LONG12_CHECKS)/cases/macro_lead.log; \
	else echo "macro_lead_too_short: fails, but not on the macro lead"; tail -n 3 $(LONG12_CHECKS)/cases/macro_lead.log; exit 1; fi

# the final layout against its committed digests, which hold the GDS whole, so that two builds
# give the same bytes
LONG12_LAYOUT := long/1.2/layout.sha256
.PHONY: check-layout-long-1.2 check-layout-long-1.2-case layout-digests-long-1.2
check-layout-long-1.2: $(STAMPS)/long12_release.done
	@cd $(LONG12_RELEASE_RESULTS) && if grep -v '^#' $(CURDIR)/$(LONG12_LAYOUT) | sha256sum --check --strict; then \
	  echo "PASS layout: the final DEF and GDS of kiruna_drs_long 1.2 equal their committed digests"; \
	else echo "FAIL layout: the final DEF or GDS of kiruna_drs_long 1.2 differs from its committed digest"; exit 1; fi

check-layout-long-1.2-case: $(STAMPS)/long12_release.done
	@mkdir -p $(LONG12)/cases/layout
	@cp $(LONG12_RELEASE_RESULTS)/6_final.def $(LONG12)/cases/layout/
	@$(PYTHON_EXE) -c "import sys; data = bytearray(open(sys.argv[1], 'rb').read()); data[-3] ^= 1; \
	  open(sys.argv[2], 'wb').write(data)" $(LONG12_RELEASE_RESULTS)/6_final.gds $(LONG12)/cases/layout/6_final.gds
	@if cd $(LONG12)/cases/layout && grep -v '^#' $(CURDIR)/$(LONG12_LAYOUT) | sha256sum --check --strict --quiet > check.log 2>&1; then \
	  echo "changed_gds_byte: the check passed a spoiled GDS"; exit 1; \
	else echo "changed_gds_byte: fails as it must"; fi

layout-digests-long-1.2: $(STAMPS)/long12_release.done
	{ echo "# generated by make layout-digests-long-1.2 from $(LONG12_RELEASE_RESULTS) with sha256sum, not edited by hand"; \
	  cd $(LONG12_RELEASE_RESULTS) && sha256sum 6_final.def 6_final.gds; } > $(LONG12_LAYOUT)

# pictures of the final layout with its routing, and of the cells by unit
.PHONY: picture-long-1.2 picture-long-1.2-units
picture-long-1.2: $(STAMPS)/long12_release.done
	$(LONG12_RELEASE_FLOW) -f $(CURDIR)/eco/1.2/checks.mk do-r12-picture PICTURE_ROUTING=1 PICTURE_PIXELS=2400 \
	  R12_PICTURE=$(CURDIR)/$(LONG12)/layout.png
	convert $(LONG12)/layout.png -colors 64 PNG8:doc/layout_long.png

picture-long-1.2-units: $(STAMPS)/long12_release.done
	$(LONG12_RELEASE_FLOW) -f $(CURDIR)/flow/pictures.mk do-picture-units \
	  DEF_FILE=$(CURDIR)/$(LONG12_RELEASE_RESULTS)/6_final.def PICTURE_UNITS=$(CURDIR)/doc/layout_long_units.png

# power of sign-off's run by unit, register group and clock tree
.PHONY: power-report-long-1.2
power-report-long-1.2:
	@$(MAKE) --no-print-directory power-report POWER_SIGNOFF_DIR=build/signoff/kiruna_drs_long-1.2 \
	  POWER_NETLIST=$(LONG12_RELEASE_RESULTS)/6_final.v POWER_OUT=build/power/long-1.2

# the derivative's own verification: its RTL at 512 rows against release 2.3's, and the macro
# power of its workload run
verification-long-1.2: long-1.2-sources long-1.2-bench
	@status=0; \
	$(MAKE) --no-print-directory long-1.2-rtl-equivalence long-1.2-rtl-equivalence-fault || status=1; \
	$(MAKE) --no-print-directory macro-power-long-1.2 || status=1; \
	exit $$status
