# start order of a lane's frames on release 2.0's scheduler, the one of release 2.0.1, by release
# 1.1's harness and tasks. the scheduler's clock gates are latches while the clock is low with an
# AND, as tests/clock_gate_model.v has them, and scan_en is held at 0.
ORDER_DIR_2_0 := $(R20)/order
ORDER_HARNESS_2_0 := $(ORDER_DIR_2_0)/harness
ORDER_CASES_2_0 := release/2.0.1/order

# harness
# release 1.1's harness with the scheduler's scan_en tied, and the task file that reads the gated
# scheduler, its gates and the model of the gate cell
$(ORDER_HARNESS_2_0)/order_proof.sv: eco/1.1/order/order_proof.sv $(ORDER_CASES_2_0)/gated_harness.sed
	@mkdir -p $(@D)
	@sed -E -f $(ORDER_CASES_2_0)/gated_harness.sed $< > $@.new
	@grep -q "^    \.scan_en(1'b0),$$" $@.new || \
	  { echo "FAIL order proof 2.0: gated_harness.sed did not tie the scheduler's scan_en"; rm -f $@.new; exit 1; }
	@mv $@.new $@

$(ORDER_HARNESS_2_0)/order.sby: $(ORDER_CASES_2_0)/order.sby
	@mkdir -p $(@D)
	@cp $< $@

ORDER_INPUTS_2_0 := release-2.0-sources $(ORDER_HARNESS_2_0)/order_proof.sv $(ORDER_HARNESS_2_0)/order.sby

.PHONY: order-proof-2.0 order-proof-2.0-fault

# the rule, links and order tasks of release 1.1, run by its own target on this harness. the
# result lines are marked with the release, and the target ends with that make's status.
order-proof-2.0: $(ORDER_INPUTS_2_0)
	@rm -f $(ORDER_DIR_2_0)/order-proof.status
	@{ $(MAKE) --no-print-directory order-proof ORDER_DIR=$(ORDER_DIR_2_0) ORDER_CASES=$(ORDER_HARNESS_2_0); \
	  echo $$? > $(ORDER_DIR_2_0)/order-proof.status; } | sed -u 's/^\(PASS\|FAIL\) order proof/& 2.0/'
	@status=$$(cat $(ORDER_DIR_2_0)/order-proof.status 2>/dev/null); \
	[ "$$status" = 0 ] || { [ -n "$$status" ] || echo "FAIL order proof 2.0: no status from the proof"; exit 1; }

# copies without the wait must give a counterexample to the start order and to the rule, not an
# error, as on release 1.1
order-proof-2.0-fault: $(ORDER_INPUTS_2_0)
	@mkdir -p $(ORDER_DIR_2_0)
	@status=0; \
	for task in $(ORDER_FAULTS); do \
	  copy=$${task%_rule}; scheduler=$(R20_SRC)/rtl/drs_link_scheduler.sv; \
	  sed -f $(ORDER_CASES)/$$copy.sed $$scheduler > $(ORDER_DIR_2_0)/drs_link_scheduler_$$copy.sv; \
	  if cmp -s $$scheduler $(ORDER_DIR_2_0)/drs_link_scheduler_$$copy.sv; then \
	    echo "FAIL order proof 2.0 fault, $$task: $$copy.sed changed nothing"; status=1; continue; \
	  fi; \
	  rm -rf $(ORDER_DIR_2_0)/$$task; \
	  timeout $(ORDER_TIMEOUT) sby -f -d $(ORDER_DIR_2_0)/$$task $(ORDER_HARNESS_2_0)/order.sby $$task \
	    > $(ORDER_DIR_2_0)/$$task.log 2>&1; \
	  seconds=$$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(ORDER_DIR_2_0)/$$task.log | tail -1); \
	  if grep -q 'DONE (FAIL' $(ORDER_DIR_2_0)/$$task.log && grep -q 'failed assertion' $(ORDER_DIR_2_0)/$$task.log \
	     && [ -f $(ORDER_DIR_2_0)/$$task/engine_0/trace.vcd ]; then \
	    echo "PASS order proof 2.0 fault, $$task: counterexample at $$(grep -h -o 'step [0-9]*' $(ORDER_DIR_2_0)/$$task.log | tail -1), $$seconds s"; \
	  elif grep -q 'DONE' $(ORDER_DIR_2_0)/$$task.log; then \
	    echo "FAIL order proof 2.0 fault, $$task: $$(grep -h 'DONE\|ERROR' $(ORDER_DIR_2_0)/$$task.log | head -2 | tr '\n' ' ')"; status=1; \
	  else \
	    echo "FAIL order proof 2.0 fault, $$task: no result within $(ORDER_TIMEOUT) s"; status=1; \
	  fi; \
	done; \
	exit $$status
