# release 2.2: release 2.0's RTL with the patch of release/2.2, which mends the receive start, the
# readout's room rule and the uplinks' enable after a core reset. the derivative's release 1.1 is the
# same RTL with the patch of long/1.0.
R22 := build/release-2.2
R22_SRC := $(R22)/src
R22_RTL = $(R22_SRC)/rtl/drs_pkg.sv $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(R22_SRC)/rtl/*.sv)))

INPUTS_r22_sources := $(INPUTS_r20_sources) release/2.2/rtl.patch
.PHONY: release-2.2-sources
release-2.2-sources: $(STAMPS)/r22_sources.done

$(STAMPS)/r22_sources.sum: $(STAMPS)/r20_sources.done
$(STAMPS)/r22_sources.done: $(STAMPS)/r22_sources.sum
	rm -rf $(R22_SRC)/rtl
	mkdir -p $(R22_SRC)
	cp -r $(R20_SRC)/rtl $(R22_SRC)/
	patch -s -p1 -d $(R22_SRC) < release/2.2/rtl.patch
	@touch $@

LONG11_SRC := build/long-1.1/src
LONG11_RTL := $(subst $(LONG10_SRC)/,$(LONG11_SRC)/,$(LONG10_RTL))

INPUTS_long11_sources := $(INPUTS_r22_sources) long/1.0/rtl.patch
.PHONY: long-1.1-sources
long-1.1-sources: $(STAMPS)/long11_sources.done

$(STAMPS)/long11_sources.sum: $(STAMPS)/r22_sources.done
$(STAMPS)/long11_sources.done: $(STAMPS)/long11_sources.sum
	rm -rf $(LONG11_SRC)/rtl
	mkdir -p $(LONG11_SRC)
	cp -r $(R22_SRC)/rtl $(LONG11_SRC)/
	mv $(LONG11_SRC)/rtl/kiruna_drs.sv $(LONG11_SRC)/rtl/kiruna_drs_long.sv
	patch -s --no-backup-if-mismatch -p1 -d $(LONG11_SRC) < long/1.0/rtl.patch
	[ "$$(ls $(LONG11_SRC)/rtl)" = "$$(ls $(LONG11_RTL) | xargs -n 1 basename | sort)" ]
	@touch $@
