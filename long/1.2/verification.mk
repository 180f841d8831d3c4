# formal comparison of the derivative 1.2 at 512 rows with release 2.3's RTL, by the comparison of
# release 1.0 and its spoiled cases. the tools' lines name release 2.0, the gold of release 1.0, so
# they are printed with release 2.3's name.
LONG12_EQUIVALENCE := build/long-1.2/rtl_equivalence
LONG12_GOLD_NAME := sed 's/release 2\.0\b/release 2.3/g'

.PHONY: long-1.2-rtl-equivalence long-1.2-rtl-equivalence-fault
long-1.2-rtl-equivalence: $(STAMPS)/long12_sources.done $(STAMPS)/r23_sources.done
	@rm -rf $(LONG12_EQUIVALENCE)/proof
	@mkdir -p $(LONG12_EQUIVALENCE)/proof
	@if GOLD_FILES="$(R23_RTL)" GATE_FILES="$(LONG12_RTL)" EQUIVALENCE_MODE=proof \
	  EQUIVALENCE_OUT=$(LONG12_EQUIVALENCE)/proof $(LONG10_PROVE) -l $(LONG12_EQUIVALENCE)/proof/yosys.log \
	  > /dev/null 2>&1; then grep -A2 'Found' $(LONG12_EQUIVALENCE)/proof/status.txt; \
	else grep -A20 'Found' $(LONG12_EQUIVALENCE)/proof/status.txt 2>/dev/null | head -20; \
	  echo "FAIL rtl equivalence 1.2: not proven, see $(LONG12_EQUIVALENCE)/proof/yosys.log"; exit 1; fi
	@$(LONG10_REGISTERS) --gold $(LONG12_EQUIVALENCE)/proof/gold.json gold \
	  --gate $(LONG12_EQUIVALENCE)/proof/gate.json gate > $(LONG12_EQUIVALENCE)/proof/registers.txt; status=$$?; \
	$(LONG12_GOLD_NAME) $(LONG12_EQUIVALENCE)/proof/registers.txt; exit $$status
	@echo "PASS rtl equivalence 1.2: kiruna_drs_long 1.2 at 512 rows equals release 2.3's kiruna_drs"

long-1.2-rtl-equivalence-fault: $(STAMPS)/long12_sources.done $(STAMPS)/r23_sources.done
	@failed=0; \
	for case in tests/long_equivalence/*.sed; do \
	  name=$(LONG12_EQUIVALENCE)/$$(basename $$case .sed); \
	  rm -rf $$name; mkdir -p $$name; cp -r $(LONG12_SRC)/rtl $$name/; \
	  for file in $$name/rtl/*.sv; do sed -i -f $$case $$file; done; \
	  if diff -rq $(LONG12_SRC)/rtl $$name/rtl > /dev/null; then echo "FAIL $$case: changes nothing"; failed=1; continue; fi; \
	  files="$(subst $(LONG12_SRC)/rtl/,$$name/rtl/,$(LONG12_RTL))"; \
	  GOLD_FILES="$(R23_RTL)" GATE_FILES="$$files" EQUIVALENCE_MODE=proof EQUIVALENCE_OUT=$$name \
	    $(LONG10_PROVE) -l $$name/proof.log > /dev/null 2>&1; proof=$$?; \
	  if [ ! -s $$name/gate.json ]; then echo "FAIL $$case: the spoiled copy was not read"; failed=1; continue; fi; \
	  $(LONG10_REGISTERS) --gold $$name/gold.json gold --gate $$name/gate.json gate > $$name/registers.txt; registers=$$?; \
	  if [ $$proof -eq 0 ] && [ $$registers -eq 0 ]; then echo "FAIL $$case: the check passed a spoiled copy of 1.2"; failed=1; \
	  elif [ $$proof -ne 0 ]; then \
	    if GOLD_FILES="$(R23_RTL)" GATE_FILES="$$files" EQUIVALENCE_MODE=counterexample EQUIVALENCE_OUT=$$name \
	      EQUIVALENCE_STEPS=$(LONG10_COUNTEREXAMPLE_STEPS) $(LONG10_PROVE) -l $$name/counterexample.log > /dev/null 2>&1; then \
	      echo "$$case: 1.2 unequal as it must be, counterexample from reset in $$name/counterexample.vcd"; \
	      $(LONG12_GOLD_NAME) $$name/difference.txt | sed 's/^/  /'; \
	    else echo "FAIL $$case: 1.2 not proven, but no counterexample within $(LONG10_COUNTEREXAMPLE_STEPS) steps"; failed=1; fi; \
	  else echo "$$case: 1.2 fails as it must in the check of the registers"; \
	    grep '^FAIL' $$name/registers.txt | head -3 | $(LONG12_GOLD_NAME) | sed 's/^/  /'; fi; \
	done; \
	[ $$failed -eq 0 ]
