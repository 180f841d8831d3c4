# release 2.0: clock gating for power, a new implementation of release 1.1's function inside release
# 1.2's boundary
R20 := build/release-2.0
R20_SRC := $(R20)/src
R20_RTL = $(R20_SRC)/rtl/drs_pkg.sv $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(R20_SRC)/rtl/*.sv)))

# sources: those of release 1.1 with the patch of release/2.0. the bench stays release 1.1's.
INPUTS_r20_sources := $(RTL) $(sort $(wildcard tb/*.sv)) $(R11_PATCHES) release/2.0/rtl.patch
.PHONY: release-2.0-sources
release-2.0-sources: $(STAMPS)/r20_sources.done

$(STAMPS)/r20_sources.sum: $(STAMPS)/r11_sources.done
$(STAMPS)/r20_sources.done: $(STAMPS)/r20_sources.sum
	rm -rf $(R20_SRC)
	mkdir -p $(R20_SRC)
	cp -r $(R11_SRC)/rtl $(R11_SRC)/tb $(R20_SRC)/
	patch -s -p1 -d $(R20_SRC) < release/2.0/rtl.patch
	diff -r $(R11_SRC)/tb $(R20_SRC)/tb
	@touch $@
