# release 2.3: release 2.2's RTL with the patch of release/2.3, which stops the receive path at a pause
# of clk_rx before its start as well as after it. the derivative's release 1.2 is the same RTL with the
# patch of long/1.0.
R23 := build/release-2.3
R23_SRC := $(R23)/src
R23_RTL = $(R23_SRC)/rtl/drs_pkg.sv $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(R23_SRC)/rtl/*.sv)))

INPUTS_r23_sources := $(INPUTS_r22_sources) release/2.3/rtl.patch
.PHONY: release-2.3-sources
release-2.3-sources: $(STAMPS)/r23_sources.done

$(STAMPS)/r23_sources.sum: $(STAMPS)/r22_sources.done
$(STAMPS)/r23_sources.done: $(STAMPS)/r23_sources.sum
	rm -rf $(R23_SRC)/rtl
	mkdir -p $(R23_SRC)
	cp -r $(R22_SRC)/rtl $(R23_SRC)/
	patch -s -p1 -d $(R23_SRC) < release/2.3/rtl.patch
	@touch $@

LONG12_SRC := build/long-1.2/src
LONG12_RTL := $(subst $(LONG10_SRC)/,$(LONG12_SRC)/,$(LONG10_RTL))

INPUTS_long12_sources := $(INPUTS_r23_sources) long/1.0/rtl.patch
.PHONY: long-1.2-sources
long-1.2-sources: $(STAMPS)/long12_sources.done

$(STAMPS)/long12_sources.sum: $(STAMPS)/r23_sources.done
$(STAMPS)/long12_sources.done: $(STAMPS)/long12_sources.sum
	rm -rf $(LONG12_SRC)/rtl
	mkdir -p $(LONG12_SRC)
	cp -r $(R23_SRC)/rtl $(LONG12_SRC)/
	mv $(LONG12_SRC)/rtl/kiruna_drs.sv $(LONG12_SRC)/rtl/kiruna_drs_long.sv
	patch -s --no-backup-if-mismatch -p1 -d $(LONG12_SRC) < long/1.0/rtl.patch
	[ "$$(ls $(LONG12_SRC)/rtl)" = "$$(ls $(LONG12_RTL) | xargs -n 1 basename | sort)" ]
	@touch $@
