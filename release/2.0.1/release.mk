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
