# release 2.0.1: release 2.0's layout, netlists and views, with a bench of its own
R201 := build/release-2.0.1
R201_SRC := $(R201)/src

# the bench is release 1.1's with the patch of release/2.0.1, and the rtl stays release 2.0's
INPUTS_r201_sources := $(RTL) $(sort $(wildcard tb/*.sv)) $(R11_PATCHES) release/2.0/rtl.patch \
  release/2.0.1/bench.patch
.PHONY: release-2.0.1-sources
release-2.0.1-sources: $(STAMPS)/r201_sources.done

$(STAMPS)/r201_sources.sum: $(STAMPS)/r20_sources.done
$(STAMPS)/r201_sources.done: $(STAMPS)/r201_sources.sum
	rm -rf $(R201_SRC)
	mkdir -p $(R201_SRC)
	cp -r $(R20_SRC)/tb $(R201_SRC)/
	patch -s -p1 -d $(R201_SRC) < release/2.0.1/bench.patch
	@touch $@

# the final layout against the digests of release 2.0's. the GDS writer stamps the time of the run
# into its library and structure headers, so the GDS digest leaves those dates out.
R201_LAYOUT := release/2.0.1/layout.sha256
LAYOUT_DEF ?= $(R20_RELEASE_RESULTS)/6_final.def
LAYOUT_GDS ?= $(R20_RELEASE_RESULTS)/6_final.gds
LAYOUT_DIGESTS ?= $(R201)/layout.sha256

.PHONY: check-layout-2.0.1 check-layout-2.0.1-case
check-layout-2.0.1:
	@mkdir -p $(dir $(LAYOUT_DIGESTS))
	@python3 scripts/layout_digest.py $(LAYOUT_DEF) $(LAYOUT_GDS) > $(LAYOUT_DIGESTS) || { cat $(LAYOUT_DIGESTS); exit 1; }
	@if grep -v '^#' $(R201_LAYOUT) | cmp -s - $(LAYOUT_DIGESTS); then \
	  echo "PASS layout: $(LAYOUT_DEF) and $(LAYOUT_GDS) are release 2.0's"; \
	else \
	  echo "FAIL layout: $(LAYOUT_DEF) or $(LAYOUT_GDS) differs from release 2.0's"; \
	  grep -v '^#' $(R201_LAYOUT) | diff - $(LAYOUT_DIGESTS); exit 1; \
	fi

# a final DEF with one instance moved by 10 database units must fail the check
check-layout-2.0.1-case:
	@mkdir -p $(R201)/cases
	@awk '!moved && match($$0, /PLACED \( [0-9]+ /) { \
	  x = substr($$0, RSTART + 9, RLENGTH - 10); $$0 = substr($$0, 1, RSTART + 8) (x + 10) substr($$0, RSTART + RLENGTH - 1); \
	  moved = 1 } { print }' $(LAYOUT_DEF) > $(R201)/cases/6_final.def
	@if cmp -s $(LAYOUT_DEF) $(R201)/cases/6_final.def; then echo "FAIL layout case: the spoiled DEF changes nothing"; exit 1; fi
	@if $(MAKE) --no-print-directory check-layout-2.0.1 LAYOUT_DEF=$(R201)/cases/6_final.def \
	    LAYOUT_DIGESTS=$(R201)/cases/layout.sha256 > $(R201)/cases/layout.log 2>&1; then \
	  echo "FAIL layout case: the check passed a moved instance"; exit 1; fi
	@grep -q '^FAIL layout: ' $(R201)/cases/layout.log && echo "layout case: a moved instance fails as it must"
