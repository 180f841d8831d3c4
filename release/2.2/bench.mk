# release 2.2's bench is release 2.0.1's with the patch of release/2.2, and writes only its tb folder
R22_TB := build/release-2.2/src/tb

INPUTS_r22_bench := $(INPUTS_r201_sources) release/2.2/bench.patch
.PHONY: release-2.2-bench
release-2.2-bench: $(STAMPS)/r22_bench.done

$(STAMPS)/r22_bench.sum: $(STAMPS)/r201_sources.done
$(STAMPS)/r22_bench.done: $(STAMPS)/r22_bench.sum
	rm -rf $(R22_TB)
	mkdir -p $(dir $(R22_TB))
	cp -r $(R201_SRC)/tb $(dir $(R22_TB))
	patch -s -p1 -d $(dir $(R22_TB)) < release/2.2/bench.patch
	@touch $@

# the derivative's release 1.1 takes release 2.2's bench with the patch of long/1.0, which moves its
# line numbers only
LONG11_TB := build/long-1.1/src/tb

INPUTS_long11_bench := $(INPUTS_r22_bench) long/1.0/bench.patch
.PHONY: long-1.1-bench
long-1.1-bench: $(STAMPS)/long11_bench.done

$(STAMPS)/long11_bench.sum: $(STAMPS)/r22_bench.done
$(STAMPS)/long11_bench.done: $(STAMPS)/long11_bench.sum
	rm -rf $(LONG11_TB)
	mkdir -p $(dir $(LONG11_TB))
	cp -r $(R22_TB) $(dir $(LONG11_TB))
	patch -s --no-backup-if-mismatch -p1 -d $(dir $(LONG11_TB)) < long/1.0/bench.patch
	@touch $@
