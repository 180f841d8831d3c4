# the flow's last report of release 2.3 and its correlation with sign-off, with the sessions of
# release 2.1's file

# the kit's extraction of the final layout and its timing in openroad, one mode and corner a session
R23_TIMING := $(R23)/timing
R23_TIMING_MODES := func shift
R23_TIMING_CORNERS := slow typ fast
R23_TIMING_SCENES := $(foreach mode,$(R23_TIMING_MODES),$(R23_TIMING_CORNERS:%=$(mode)_%))
R23_TIMING_CAP_SCALE_slow := 1.12
R23_TIMING_CAP_SCALE_typ := 1
R23_TIMING_CAP_SCALE_fast := 0.88
R23_TIMING_FLOW = $(R23_RELEASE_FLOW) -f $(CURDIR)/release/2.1/timing.mk NUM_CORES=4 TIMING_DIR=$(CURDIR)/$(R23_TIMING)

.PHONY: release-2.3-timing correlation-2.3 correlation-2.3-cases
release-2.3-timing: $(R23_TIMING_SCENES:%=$(R23_TIMING)/%.tsv)

$(R23_TIMING)/parasitics/nominal.spef: $(STAMPS)/r23_release.done flow/handoff_parasitics.tcl
	$(R23_TIMING_FLOW) do-final-extraction

$(R23_TIMING)/parasitics/%.spef: $(R23_TIMING)/parasitics/nominal.spef
	@grep -q '^\*C_UNIT 1 PF$$' $< || { echo "FAIL final timing: no unit line '*C_UNIT 1 PF' in $<"; exit 1; }
	sed -e '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(R23_TIMING_CAP_SCALE_$*) PF/' $< > $@

define r23_timing_scene
$(R23_TIMING)/$(1)_$(2).tsv: $(R23_TIMING)/parasitics/$(2).spef flow/final_timing.tcl constraints/kiruna_drs.sdc \
    constraints/kiruna_drs_shift.sdc
	$$(R23_TIMING_FLOW) do-final-timing TIMING_MODE=$(1) TIMING_CORNER=$(2)
endef
$(foreach mode,$(R23_TIMING_MODES),$(foreach corner,$(R23_TIMING_CORNERS),$(eval $(call r23_timing_scene,$(mode),$(corner)))))

# the flow's last report against sign-off's, endpoint by endpoint, and the estimates of the global
# route against the final extraction. the global-route stage writes its estimates at the flow's
# corners, and the typical corner's are written here for the comparison alone.
R23_GRT_ESTIMATES := $(R23)/flow/estimates
$(R23_GRT_ESTIMATES)/grt_typ.tsv: $(STAMPS)/r23_grt.done flow/grt_estimates.tcl
	$(R23_FLOW) -f $(CURDIR)/release/2.1/timing.mk do-grt-typical
# a figure that misses its target fails the target unless signoff/pending lists it as
# correlation-2.3:FIGURE, with the words of its FAIL line joined by hyphens
correlation-2.3: $(R23_TIMING_SCENES:%=$(R23_TIMING)/%.tsv) $(R23_GRT_ESTIMATES)/grt_typ.tsv
	@status=0; \
	$(PYTHON_EXE) scripts/compare_endpoints.py --signoff build/signoff/kiruna_drs-2.3/timing --flow $(R23_TIMING) \
	  --csv $(R23_TIMING)/endpoints.csv > $(R23_TIMING)/endpoints.txt 2>&1 || status=1; \
	grep '^PASS\|^FAIL' $(R23_TIMING)/endpoints.txt; \
	$(PYTHON_EXE) scripts/correlate_estimates.py --grt-def $(R23_GRT_ESTIMATES)/5_1_grt.def \
	  --final-def $(R23_RELEASE_RESULTS)/6_final.def \
	  $(foreach corner,slow fast,--corner $(corner) $(R23_GRT_ESTIMATES)/grt_$(corner).tsv $(R23_GRT_ESTIMATES)/grt_$(corner).spef \
	    $(R23_TIMING)/func_$(corner).tsv $(R23_TIMING)/parasitics/$(corner).spef) \
	  --corner typ $(R23_GRT_ESTIMATES)/grt_typ.tsv $(R23_GRT_ESTIMATES)/grt_typ.spef \
	    $(R23_TIMING)/func_typ.tsv $(R23_TIMING)/parasitics/typ.spef \
	  --csv $(R23_TIMING)/estimates.csv > $(R23_TIMING)/estimates.txt 2>&1; \
	grep '^PASS\|^FAIL' $(R23_TIMING)/estimates.txt; \
	grep -q '^FAIL estimates: \|^PASS estimates: ' $(R23_TIMING)/estimates.txt || \
	  { echo "FAIL correlation: no verdict in $(R23_TIMING)/estimates.txt"; status=1; }; \
	grep '^FAIL' $(R23_TIMING)/estimates.txt | grep -v '^FAIL estimates: ' | sed 's/^FAIL \([^:]*\):.*/\1/' | tr ' ' '-' \
	  > $(R23_TIMING)/estimates.missed; \
	for key in $$(cat $(R23_TIMING)/estimates.missed); do \
	  if grep -q "^correlation-2.3:$$key " signoff/pending; then echo "listed in signoff/pending: correlation-2.3:$$key"; \
	  else echo "FAIL correlation: $$key misses its target and is not listed in signoff/pending"; status=1; fi; \
	done; \
	exit $$status

# spoiled copies of the flow's tables and of the estimates, each of which must fail with the line
# that its first comment names
CORRELATION_CASES := tests/cases/correlation
R23_CORRELATION_CASES := $(R23)/cases/correlation
correlation-2.3-cases: $(R23_TIMING_SCENES:%=$(R23_TIMING)/%.tsv)
	@rm -rf $(R23_CORRELATION_CASES); mkdir -p $(R23_CORRELATION_CASES); failed=0; \
	for entry in endpoints_capture_later.awk:func_slow endpoints_row_dropped.awk:shift_fast \
	    endpoints_slack_unread.sed:func_typ endpoints_row_unknown.sed:shift_slow missing:shift_typ; do \
	  case=$${entry%%:*}; file=$${entry#*:}.tsv; copy=$(R23_CORRELATION_CASES)/$${case%.*}; \
	  mkdir -p $$copy; cp $(R23_TIMING)/*.tsv $$copy/; \
	  if [ $$case = missing ]; then rm $$copy/$$file; expected="no file"; \
	  else \
	    expected=$$(sed -n '1s/^# fails with: //p' $(CORRELATION_CASES)/$$case); \
	    case $$case in *.awk) awk -f $(CORRELATION_CASES)/$$case $(R23_TIMING)/$$file > $$copy/$$file;; \
	      *) sed -E -f $(CORRELATION_CASES)/$$case $(R23_TIMING)/$$file > $$copy/$$file;; esac; \
	    if cmp -s $(R23_TIMING)/$$file $$copy/$$file; then echo "$$case: changes nothing"; failed=1; continue; fi; \
	  fi; \
	  if $(PYTHON_EXE) scripts/compare_endpoints.py --signoff build/signoff/kiruna_drs-2.3/timing --flow $$copy \
	      --csv $$copy.csv > $$copy.log 2>&1; then echo "$$case: the check passed a spoiled input"; failed=1; \
	  elif grep -q "^FAIL.*$$expected" $$copy.log; then echo "$$case: fails as it must"; grep -h "^FAIL.*$$expected" $$copy.log; \
	  else echo "$$case: fails, but not with '$$expected'"; grep -h '^FAIL' $$copy.log; failed=1; fi; \
	done; \
	def=$(R23_RELEASE_RESULTS)/6_final.def; tsv=$(R23_TIMING)/func_slow.tsv; spef=$(R23_TIMING)/parasitics/slow.spef; \
	for entry in sink_clk_rx_later.awk:tsv spef_resistance_halved.awk:spef spef_net_dropped.awk:spef \
	    def_connection_cut.sed:def missing:spef; do \
	  case=$${entry%%:*}; kind=$${entry#*:}; grt_def=$$def; grt_tsv=$$tsv; grt_spef=$$spef; \
	  eval original=\$$$$kind; copy=$(R23_CORRELATION_CASES)/$${case%.*}.$$kind; \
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
define r23_usable_scene
$(R23_TIMING)/usable_$(1)_$(2).tsv: $(R23_TIMING)/parasitics/$(2).spef scripts/usable_clocks.tcl \
    constraints/kiruna_drs.sdc constraints/kiruna_drs_shift.sdc
	$$(R23_TIMING_FLOW) do-usable-clocks TIMING_MODE=$(1) TIMING_CORNER=$(2)
endef
$(foreach mode,$(R23_TIMING_MODES),$(foreach corner,$(R23_TIMING_CORNERS),$(eval $(call r23_usable_scene,$(mode),$(corner)))))
R23_USABLE := $(R23_TIMING_SCENES:%=$(R23_TIMING)/usable_%.tsv)

# clusters that the taps leave without a usable clock fail the check unless signoff/pending lists
# spares-2.3:clock-access, and every other failure fails it
.PHONY: check-spares-2.3 check-spares-2.3-cases
check-spares-2.3: $(R23_USABLE)
	@mkdir -p $(R23_CHECKS)
	@if $(R23_RELEASE_FLOW) do-r20-check-spares SPARES_DEF=$(CURDIR)/$(R23_RELEASE_RESULTS)/6_final.def \
	    SPARES_DIR=$(CURDIR)/$(R23_CHECKS) SPARES_USABLE="$(abspath $(R23_USABLE))" > $(R23_CHECKS)/check.log 2>&1; then \
	  grep '^PASS' $(R23_CHECKS)/check.log; \
	elif ! grep -q '^FAIL' $(R23_CHECKS)/check.log; then \
	  tail -n 5 $(R23_CHECKS)/check.log; echo "FAIL spares: the check of release 2.3 ended without a verdict"; exit 1; \
	elif grep '^FAIL' $(R23_CHECKS)/check.log | grep -qv '^FAIL spares clock access: '; then \
	  grep '^FAIL' $(R23_CHECKS)/check.log; exit 1; \
	elif grep -q '^spares-2.3:clock-access ' signoff/pending; then \
	  grep '^FAIL' $(R23_CHECKS)/check.log; echo "listed in signoff/pending: spares-2.3:clock-access"; \
	else grep '^FAIL' $(R23_CHECKS)/check.log; echo "FAIL spares: clock access misses its target and is not listed in signoff/pending"; exit 1; fi

# the cases of releases 1.2 and 2.0 on the layout, and the cases of the usable tables on copies of
# them, each of which must fail with the line that its first comment names
check-spares-2.3-cases: $(R23_USABLE) check-spares-2.3
	@mkdir -p $(R23_CHECKS)/cases; failed=0; \
	for case in $(CASES)/spares_*.sed $(CASES)/gated_spares_*.sed; do \
	  name=$$(basename $$case .sed); copy=$(R23_CHECKS)/cases/$$name.def; \
	  expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  if ! $(call spoiled,$$name.sed,$(R23_RELEASE_RESULTS)/6_final.def,$$copy); then echo "$$name: changes nothing"; failed=1; \
	  elif $(R23_RELEASE_FLOW) do-r20-check-spares SPARES_DEF=$(CURDIR)/$$copy SPARES_DIR=$(CURDIR)/$(R23_CHECKS)/cases/$$name \
	      SPARES_USABLE="$(abspath $(R23_USABLE))" > $(R23_CHECKS)/cases/$$name.log 2>&1; then \
	    echo "$$name: the check passed a spoiled layout"; failed=1; \
	  elif [ -n "$$expected" ] && grep -q "^FAIL spares $$expected" $(R23_CHECKS)/cases/$$name.log; then \
	    echo "$$name: fails as it must"; grep -h '^FAIL' $(R23_CHECKS)/cases/$$name.log; \
	  else echo "$$name: fails, but not with 'FAIL spares $$expected'"; grep -h '^FAIL' $(R23_CHECKS)/cases/$$name.log; failed=1; fi; \
	done; \
	base=$$(sed -n 's/^FAIL spares clock access: .*(\([0-9]*\) of [0-9]* cluster domains).*/\1/p' $(R23_CHECKS)/check.log 2>/dev/null); \
	for case in $(CASES)/usable_*.sed; do \
	  name=$$(basename $$case .sed); folder=$(R23_CHECKS)/cases/$$name; mkdir -p $$folder; tables=""; \
	  expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  for table in $(R23_USABLE); do \
	    sed -E -f $$case $$table > $$folder/$$(basename $$table); tables="$$tables $(CURDIR)/$$folder/$$(basename $$table)"; \
	  done; \
	  if [ "$$(cat $(R23_USABLE) | md5sum)" = "$$(cat $$folder/usable_*.tsv | md5sum)" ]; then echo "$$name: changes nothing"; failed=1; \
	  elif $(R23_RELEASE_FLOW) do-r20-check-spares SPARES_DEF=$(CURDIR)/$(R23_RELEASE_RESULTS)/6_final.def \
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

