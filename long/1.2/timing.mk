# the flow's last report of kiruna_drs_long 1.2 and its correlation with sign-off, as release 2.1's.
# the sessions of the router are release 2.1's, read by the flow's make from release/2.1/timing.mk.
# the kit's extraction of the final layout and its timing in openroad, one mode and corner a session
LONG12_TIMING := $(LONG12)/timing
LONG12_TIMING_MODES := func shift
LONG12_TIMING_CORNERS := slow typ fast
LONG12_TIMING_SCENES := $(foreach mode,$(LONG12_TIMING_MODES),$(LONG12_TIMING_CORNERS:%=$(mode)_%))
LONG12_TIMING_CAP_SCALE_slow := 1.12
LONG12_TIMING_CAP_SCALE_typ := 1
LONG12_TIMING_CAP_SCALE_fast := 0.88
LONG12_TIMING_FLOW = $(LONG12_RELEASE_FLOW) -f $(CURDIR)/release/2.1/timing.mk NUM_CORES=4 TIMING_DIR=$(CURDIR)/$(LONG12_TIMING)

.PHONY: long-1.2-timing correlation-long-1.2 correlation-long-1.2-cases
long-1.2-timing: $(LONG12_TIMING_SCENES:%=$(LONG12_TIMING)/%.tsv)

$(LONG12_TIMING)/parasitics/nominal.spef: $(STAMPS)/long12_release.done flow/handoff_parasitics.tcl
	$(LONG12_TIMING_FLOW) do-final-extraction

$(LONG12_TIMING)/parasitics/%.spef: $(LONG12_TIMING)/parasitics/nominal.spef
	@grep -q '^\*C_UNIT 1 PF$$' $< || { echo "FAIL final timing: no unit line '*C_UNIT 1 PF' in $<"; exit 1; }
	sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(LONG12_TIMING_CAP_SCALE_$*) PF/' $< > $@

define long12_timing_scene
$(LONG12_TIMING)/$(1)_$(2).tsv: $(LONG12_TIMING)/parasitics/$(2).spef flow/final_timing.tcl constraints/kiruna_drs.sdc \
    constraints/kiruna_drs_shift.sdc
	$$(LONG12_TIMING_FLOW) do-final-timing TIMING_MODE=$(1) TIMING_CORNER=$(2)
endef
$(foreach mode,$(LONG12_TIMING_MODES),$(foreach corner,$(LONG12_TIMING_CORNERS),$(eval $(call long12_timing_scene,$(mode),$(corner)))))

# the flow's last report against sign-off's, endpoint by endpoint, and the estimates of the global
# route against the final extraction. the global-route stage writes its estimates at the flow's
# corners, and the typical corner's are written here for the comparison alone.
LONG12_GRT_ESTIMATES := $(LONG12)/flow/estimates
$(LONG12_GRT_ESTIMATES)/grt_typ.tsv: $(STAMPS)/long12_grt.done flow/grt_estimates.tcl
	$(LONG12_FLOW) -f $(CURDIR)/release/2.1/timing.mk do-grt-typical
# a figure that misses its target fails the target unless signoff/pending lists it as
# correlation-long-1.2:FIGURE, with the words of its FAIL line joined by hyphens
correlation-long-1.2: $(LONG12_TIMING_SCENES:%=$(LONG12_TIMING)/%.tsv) $(LONG12_GRT_ESTIMATES)/grt_typ.tsv
	@status=0; \
	$(PYTHON_EXE) scripts/compare_endpoints.py --signoff build/signoff/kiruna_drs_long-1.2/timing --flow $(LONG12_TIMING) \
	  --csv $(LONG12_TIMING)/endpoints.csv > $(LONG12_TIMING)/endpoints.txt 2>&1 || status=1; \
	grep '^PASS\|^FAIL' $(LONG12_TIMING)/endpoints.txt; \
	$(PYTHON_EXE) scripts/correlate_estimates.py --grt-def $(LONG12_GRT_ESTIMATES)/5_1_grt.def \
	  --final-def $(LONG12_RELEASE_RESULTS)/6_final.def \
	  $(foreach corner,slow fast,--corner $(corner) $(LONG12_GRT_ESTIMATES)/grt_$(corner).tsv $(LONG12_GRT_ESTIMATES)/grt_$(corner).spef \
	    $(LONG12_TIMING)/func_$(corner).tsv $(LONG12_TIMING)/parasitics/$(corner).spef) \
	  --corner typ $(LONG12_GRT_ESTIMATES)/grt_typ.tsv $(LONG12_GRT_ESTIMATES)/grt_typ.spef \
	    $(LONG12_TIMING)/func_typ.tsv $(LONG12_TIMING)/parasitics/typ.spef \
	  --csv $(LONG12_TIMING)/estimates.csv > $(LONG12_TIMING)/estimates.txt 2>&1; \
	grep '^PASS\|^FAIL' $(LONG12_TIMING)/estimates.txt; \
	grep -q '^FAIL estimates: \|^PASS estimates: ' $(LONG12_TIMING)/estimates.txt || \
	  { echo "FAIL correlation: no verdict in $(LONG12_TIMING)/estimates.txt"; status=1; }; \
	grep '^FAIL' $(LONG12_TIMING)/estimates.txt | grep -v '^FAIL estimates: ' | sed 's/^FAIL \([^:]*\):.*/\1/' | tr ' ' '-' \
	  > $(LONG12_TIMING)/estimates.missed; \
	for key in $$(cat $(LONG12_TIMING)/estimates.missed); do \
	  if grep -q "^correlation-long-1.2:$$key " signoff/pending; then echo "listed in signoff/pending: correlation-long-1.2:$$key"; \
	  else echo "FAIL correlation: $$key misses its target and is not listed in signoff/pending"; status=1; fi; \
	done; \
	exit $$status

# spoiled copies of the flow's tables and of the estimates, each of which must fail with the line
# that its first comment names
CORRELATION_CASES := tests/cases/correlation
LONG12_CORRELATION_CASES := $(LONG12)/cases/correlation
correlation-long-1.2-cases: $(LONG12_TIMING_SCENES:%=$(LONG12_TIMING)/%.tsv)
	@rm -rf $(LONG12_CORRELATION_CASES); mkdir -p $(LONG12_CORRELATION_CASES); failed=0; \
	for entry in endpoints_capture_later.awk:func_slow endpoints_row_dropped.awk:shift_fast \
	    endpoints_slack_unread.sed:func_typ endpoints_row_unknown.sed:shift_slow missing:shift_typ; do \
	  case=$${entry%%:*}; file=$${entry#*:}.tsv; copy=$(LONG12_CORRELATION_CASES)/$${case%.*}; \
	  mkdir -p $$copy; cp $(LONG12_TIMING)/*.tsv $$copy/; \
	  if [ $$case = missing ]; then rm $$copy/$$file; expected="no file"; \
	  else \
	    expected=$$(sed -n '1s/^# fails with: //p' $(CORRELATION_CASES)/$$case); \
	    case $$case in *.awk) awk -f $(CORRELATION_CASES)/$$case $(LONG12_TIMING)/$$file > $$copy/$$file;; \
	      *) sed -E -f $(CORRELATION_CASES)/$$case $(LONG12_TIMING)/$$file > $$copy/$$file;; esac; \
	    if cmp -s $(LONG12_TIMING)/$$file $$copy/$$file; then echo "$$case: changes nothing"; failed=1; continue; fi; \
	  fi; \
	  if $(PYTHON_EXE) scripts/compare_endpoints.py --signoff build/signoff/kiruna_drs_long-1.2/timing --flow $$copy \
	      --csv $$copy.csv > $$copy.log 2>&1; then echo "$$case: the check passed a spoiled input"; failed=1; \
	  elif grep -q "^FAIL.*$$expected" $$copy.log; then echo "$$case: fails as it must"; grep -h "^FAIL.*$$expected" $$copy.log; \
	  else echo "$$case: fails, but not with '$$expected'"; grep -h '^FAIL' $$copy.log; failed=1; fi; \
	done; \
	def=$(LONG12_RELEASE_RESULTS)/6_final.def; tsv=$(LONG12_TIMING)/func_slow.tsv; spef=$(LONG12_TIMING)/parasitics/slow.spef; \
	for entry in sink_clk_rx_later.awk:tsv spef_resistance_halved.awk:spef spef_net_dropped.awk:spef \
	    def_connection_cut.sed:def missing:spef; do \
	  case=$${entry%%:*}; kind=$${entry#*:}; grt_def=$$def; grt_tsv=$$tsv; grt_spef=$$spef; \
	  eval original=\$$$$kind; copy=$(LONG12_CORRELATION_CASES)/$${case%.*}.$$kind; \
	  if [ $$case = missing ]; then expected="no SPEF"; \
	  else \
	    expected=$$(sed -n '1s/^# fails with: //p' $(CORRELATION_CASES)/$$case); \
	    case $$case in *.awk) awk -f $(CORRELATION_CASES)/$$case $$original > $$copy;; \
	      *) sed -E -f $(CORRELATION_CASES)/$$case $$original > $$copy;; esac; \
	    if cmp -s $$original $$copy; then echo "$$case: changes nothing"; failed=1; continue; fi; \
	  fi; \
	  case $$kind in def) grt_def=$$copy;; tsv) grt_tsv=$$copy;; spef) grt_spef=$$copy;; esac; \
	  if $(PYTHON_EXE) scripts/correlate_estimates.py --grt-def $$grt_def --final-def $$def \
	      --corner slow $$grt_tsv $$grt_spef $$tsv $$spef --csv $$copy.csv > $$copy.log 2>&1; then \
	    echo "$$case: the check passed a spoiled input"; failed=1; \
	  elif grep -q "^FAIL.*$$expected" $$copy.log; then echo "$$case: fails as it must"; grep -h "^FAIL.*$$expected" $$copy.log; \
	  else echo "$$case: fails, but not with '$$expected'"; grep -h '^FAIL' $$copy.log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# usable clock nets of every tree on the same extraction, one mode and corner a session, and the
# spare script on the final layout with them
define long12_usable_scene
$(LONG12_TIMING)/usable_$(1)_$(2).tsv: $(LONG12_TIMING)/parasitics/$(2).spef scripts/usable_clocks.tcl \
    constraints/kiruna_drs.sdc constraints/kiruna_drs_shift.sdc
	$$(LONG12_TIMING_FLOW) do-usable-clocks TIMING_MODE=$(1) TIMING_CORNER=$(2)
endef
$(foreach mode,$(LONG12_TIMING_MODES),$(foreach corner,$(LONG12_TIMING_CORNERS),$(eval $(call long12_usable_scene,$(mode),$(corner)))))
LONG12_USABLE := $(LONG12_TIMING_SCENES:%=$(LONG12_TIMING)/usable_%.tsv)

# clusters that the taps leave without a usable clock fail the check unless signoff/pending lists
# spares-long-1.2:clock-access, and every other failure fails it
.PHONY: check-spares-long-1.2 check-spares-long-1.2-cases
check-spares-long-1.2: $(LONG12_USABLE)
	@mkdir -p $(LONG12_CHECKS)
	@if $(LONG12_RELEASE_FLOW) do-r20-check-spares SPARES_DEF=$(CURDIR)/$(LONG12_RELEASE_RESULTS)/6_final.def \
	    SPARES_DIR=$(CURDIR)/$(LONG12_CHECKS) SPARES_USABLE="$(abspath $(LONG12_USABLE))" > $(LONG12_CHECKS)/check.log 2>&1; then \
	  grep '^PASS' $(LONG12_CHECKS)/check.log; \
	elif ! grep -q '^FAIL' $(LONG12_CHECKS)/check.log; then \
	  tail -n 5 $(LONG12_CHECKS)/check.log; echo "FAIL spares: the check of kiruna_drs_long 1.2 ended without a verdict"; exit 1; \
	elif grep '^FAIL' $(LONG12_CHECKS)/check.log | grep -qv '^FAIL spares clock access: '; then \
	  grep '^FAIL' $(LONG12_CHECKS)/check.log; exit 1; \
	elif grep -q '^spares-long-1.2:clock-access ' signoff/pending; then \
	  grep '^FAIL' $(LONG12_CHECKS)/check.log; echo "listed in signoff/pending: spares-long-1.2:clock-access"; \
	else grep '^FAIL' $(LONG12_CHECKS)/check.log; echo "FAIL spares: clock access misses its target and is not listed in signoff/pending"; exit 1; fi

# the cases of releases 1.2 and 2.0 on the layout, and the cases of the usable tables on copies of
# them, each of which must fail with the line that its first comment names
check-spares-long-1.2-cases: $(LONG12_USABLE) check-spares-long-1.2
	@mkdir -p $(LONG12_CHECKS)/cases; failed=0; \
	for case in $(CASES)/spares_*.sed $(CASES)/gated_spares_*.sed; do \
	  name=$$(basename $$case .sed); copy=$(LONG12_CHECKS)/cases/$$name.def; \
	  expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  if ! $(call spoiled,$$name.sed,$(LONG12_RELEASE_RESULTS)/6_final.def,$$copy); then echo "$$name: changes nothing"; failed=1; \
	  elif $(LONG12_RELEASE_FLOW) do-r20-check-spares SPARES_DEF=$(CURDIR)/$$copy SPARES_DIR=$(CURDIR)/$(LONG12_CHECKS)/cases/$$name \
	      SPARES_USABLE="$(abspath $(LONG12_USABLE))" > $(LONG12_CHECKS)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a spoiled layout"; failed=1; \
	  elif [ -n "$$expected" ] && grep -q "^FAIL spares $$expected" $(LONG12_CHECKS)/cases/$$name.log; then \
	    echo "$$name: fails as it must"; grep -h '^FAIL' $(LONG12_CHECKS)/cases/$$name.log; \
	  else echo "$$name: fails, but not with 'FAIL spares $$expected'"; grep -h '^FAIL' $(LONG12_CHECKS)/cases/$$name.log; failed=1; fi; \
	done; \
	base=$$(sed -n 's/^FAIL spares clock access: .*(\([0-9]*\) of [0-9]* cluster domains).*/\1/p' $(LONG12_CHECKS)/check.log 2>/dev/null); \
	for case in $(CASES)/usable_*.sed; do \
	  name=$$(basename $$case .sed); folder=$(LONG12_CHECKS)/cases/$$name; mkdir -p $$folder; tables=""; \
	  expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  for table in $(LONG12_USABLE); do \
	    sed -E -f $$case $$table > $$folder/$$(basename $$table); tables="$$tables $(CURDIR)/$$folder/$$(basename $$table)"; \
	  done; \
	  if [ "$$(cat $(LONG12_USABLE) | md5sum)" = "$$(cat $$folder/usable_*.tsv | md5sum)" ]; then echo "$$name: changes nothing"; failed=1; \
	  elif $(LONG12_RELEASE_FLOW) do-r20-check-spares SPARES_DEF=$(CURDIR)/$(LONG12_RELEASE_RESULTS)/6_final.def \
	      SPARES_DIR=$(CURDIR)/$$folder/out SPARES_USABLE="$$tables" > $$folder.log 2>&1; then \
	    echo "$$name: the check passed spoiled tables"; failed=1; \
	  elif [ "$$expected" = "clock access" ] && [ -n "$$base" ] && \
	      [ "$$(sed -n 's/^FAIL spares clock access: .*(\([0-9]*\) of [0-9]* cluster domains).*/\1/p' $$folder.log)" -le "$$base" ]; then \
	    echo "$$name: no more cluster domains unserved than the layout's own $$base"; failed=1; \
	  elif [ -n "$$expected" ] && grep -q "^FAIL spares $$expected" $$folder.log; then \
	    echo "$$name: fails as it must"; grep -h '^FAIL' $$folder.log; \
	  else echo "$$name: fails, but not with 'FAIL spares $$expected'"; grep -h '^FAIL' $$folder.log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]
