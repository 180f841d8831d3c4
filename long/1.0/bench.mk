# the derivative's bench is release 2.0.1's with the patch of long/1.0, and writes only its tb folder
LONG10_TB := build/long-1.0/src/tb

INPUTS_long10_bench := $(INPUTS_r201_sources) long/1.0/bench.patch
.PHONY: long-1.0-bench
long-1.0-bench: $(STAMPS)/long10_bench.done

$(STAMPS)/long10_bench.sum: $(STAMPS)/r201_sources.done
$(STAMPS)/long10_bench.done: $(STAMPS)/long10_bench.sum
	rm -rf $(LONG10_TB)
	mkdir -p $(dir $(LONG10_TB))
	cp -r $(R201_SRC)/tb $(dir $(LONG10_TB))
	patch -s -p1 -d $(dir $(LONG10_TB)) < long/1.0/bench.patch
	@touch $@
