# release 2.3's bench is release 2.2's with the patch of release/2.3, and writes only its tb and tests
# folders. its bench of counts is tests/counts_tb.sv with the patch of release/2.3, because the core
# raises its request after a reset of clk_rx only once the words are framed.
R23_TB := build/release-2.3/src/tb
R23_TESTS := build/release-2.3/src/tests

INPUTS_r23_bench := $(INPUTS_r22_bench) release/2.3/bench.patch tests/counts_tb.sv release/2.3/counts.patch
.PHONY: release-2.3-bench
release-2.3-bench: $(STAMPS)/r23_bench.done

$(STAMPS)/r23_bench.sum: $(STAMPS)/r22_bench.done
$(STAMPS)/r23_bench.done: $(STAMPS)/r23_bench.sum
	rm -rf $(R23_TB)
	mkdir -p $(dir $(R23_TB))
	cp -r $(R22_TB) $(dir $(R23_TB))
	patch -s -p1 -d $(dir $(R23_TB)) < release/2.3/bench.patch
	rm -rf $(R23_TESTS)
	mkdir -p $(R23_TESTS)
	cp tests/counts_tb.sv $(R23_TESTS)/
	patch -s -p1 -d $(dir $(R23_TESTS)) < release/2.3/counts.patch
	@touch $@

# the derivative's release 1.2 takes release 2.3's bench with the patch of long/1.0
LONG12_TB := build/long-1.2/src/tb

INPUTS_long12_bench := $(INPUTS_r23_bench) long/1.0/bench.patch
.PHONY: long-1.2-bench
long-1.2-bench: $(STAMPS)/long12_bench.done

$(STAMPS)/long12_bench.sum: $(STAMPS)/r23_bench.done
$(STAMPS)/long12_bench.done: $(STAMPS)/long12_bench.sum
	rm -rf $(LONG12_TB)
	mkdir -p $(dir $(LONG12_TB))
	cp -r $(R23_TB) $(dir $(LONG12_TB))
	patch -s --no-backup-if-mismatch -p1 -d $(dir $(LONG12_TB)) < long/1.0/bench.patch
	@touch $@
