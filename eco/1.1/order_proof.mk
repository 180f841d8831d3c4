# start order of a lane's frames on the release 1.1 scheduler: proofs on the RTL and the model of the
# link choice
ORDER_DIR := build/release-1.1/order
ORDER_CASES := eco/1.1/order
ORDER_TIMEOUT ?= 600
ORDER_FAULTS := no_wait no_wait_rule

ORDER_TASKS ?= rule links order

.PHONY: order-proof order-proof-rule order-proof-fault model model-fault

# the rule, the link invariants and the start order, each by k-induction on z3 with the invariants in
# the harness. links assumes what rule proves, and order assumes both, so each counts only after the
# tasks it rests on have passed in the same run.
order-proof-rule:
	@$(MAKE) --no-print-directory order-proof ORDER_TASKS=rule

# the order task runs once per order invariant of the harness, its last step being the start order
ORDER_LAST := $(shell grep -c '`ORDER_INVARIANT.[0-9]' $(ORDER_CASES)/order_proof.sv)
ORDER_STEPS := $(shell seq 0 $(ORDER_LAST))

order-proof: $(STAMPS)/r11_sources.done
	@mkdir -p $(ORDER_DIR)
	@grep -q 'ORDER_LAST = $(ORDER_LAST);' $(ORDER_CASES)/order_proof.sv || { echo "FAIL order proof: the harness does not have $(ORDER_LAST) order steps"; exit 1; }
	@status=0; proved=; \
	for task in $(ORDER_TASKS); do \
	  case $$task in links) needs=rule ;; order) needs="rule links" ;; *) needs= ;; esac; \
	  missing=; \
	  for need in $$needs; do case " $$proved " in *" $$need "*) ;; *) missing="$$missing $$need" ;; esac; done; \
	  if [ -n "$$missing" ]; then \
	    echo "FAIL order proof, $$task: rests on$$missing, not proved in this run"; status=1; continue; \
	  fi; \
	  if [ $$task = order ]; then steps="$(ORDER_STEPS)"; else steps=all; fi; \
	  failure=; seconds=0; \
	  for step in $$steps; do \
	    run=$$task; sby_file=$(ORDER_CASES)/order.sby; \
	    if [ $$step != all ]; then \
	      run=$${task}_$$step; sby_file=$(ORDER_DIR)/$$run.sby; \
	      sed 's/-DASSUME_LINK_INVARIANTS /&-DORDER_STEP='$$step' /' $(ORDER_CASES)/order.sby > $$sby_file; \
	      grep -q "ORDER_STEP=$$step " $$sby_file || { failure="step $$step not set"; break; }; \
	    fi; \
	    rm -rf $(ORDER_DIR)/$$run; \
	    timeout $(ORDER_TIMEOUT) sby -f -d $(ORDER_DIR)/$$run $$sby_file $$task > $(ORDER_DIR)/$$run.log 2>&1; \
	    if grep -q 'DONE (PASS' $(ORDER_DIR)/$$run.log && grep -q 'Status returned by engine for induction: pass' $(ORDER_DIR)/$$run.log; then \
	      seconds=$$((seconds + $$(sed -n 's/.*Elapsed clock time.*(\([0-9]*\)).*/\1/p' $(ORDER_DIR)/$$run.log | tail -1))); \
	    elif grep -q 'DONE' $(ORDER_DIR)/$$run.log; then \
	      failure="$$run $$(grep -h 'Assert failed\|failed assertion\|DONE\|ERROR' $(ORDER_DIR)/$$run.log | head -2 | sed 's/.*engine_0[^:]*: //' | tr '\n' ' ')"; break; \
	    else \
	      failure="$$run no result within $(ORDER_TIMEOUT) s"; break; \
	    fi; \
	  done; \
	  if [ -z "$$failure" ]; then \
	    echo "PASS order proof, $$task: k-induction, $$seconds s in $$(echo $$steps | wc -w) run(s)"; \
	    proved="$$proved $$task"; \
	  else \
	    echo "FAIL order proof, $$task: $$failure"; \
	    status=1; \
	  fi; \
	done; \
	exit $$status

# a copy without the wait must give a counterexample to the start order and to the rule, not an
# error
order-proof-fault: $(STAMPS)/r11_sources.done
	@mkdir -p $(ORDER_DIR)
	@status=0; \
	for task in $(ORDER_FAULTS); do \
	  copy=$${task%_rule}; \
	  sed -f $(ORDER_CASES)/$$copy.sed $(R11_SRC)/rtl/drs_link_scheduler.sv > $(ORDER_DIR)/drs_link_scheduler_$$copy.sv; \
	  if cmp -s $(R11_SRC)/rtl/drs_link_scheduler.sv $(ORDER_DIR)/drs_link_scheduler_$$copy.sv; then \
	    echo "FAIL order proof fault, $$task: $$copy.sed changed nothing"; status=1; continue; \
	  fi; \
	  rm -rf $(ORDER_DIR)/$$task; \
	  timeout $(ORDER_TIMEOUT) sby -f -d $(ORDER_DIR)/$$task $(ORDER_CASES)/order.sby $$task > $(ORDER_DIR)/$$task.log 2>&1; \
	  if grep -q 'DONE (FAIL' $(ORDER_DIR)/$$task.log && grep -q 'failed assertion' $(ORDER_DIR)/$$task.log \
	     && [ -f $(ORDER_DIR)/$$task/engine_0/trace.vcd ]; then \
	    echo "PASS order proof fault, $$task: counterexample at $$(grep -h -o 'step [0-9]*' $(ORDER_DIR)/$$task.log | tail -1)"; \
	  else \
	    echo "FAIL order proof fault, $$task: $$(grep -h 'DONE\|ERROR' $(ORDER_DIR)/$$task.log | head -2 | tr '\n' ' ')"; status=1; \
	  fi; \
	done; \
	exit $$status

# the model with the release 1.1 rule, and without the wait, which must fail
MODEL_DIR := build/release-1.1/model

define run_model
	@mkdir -p $(MODEL_DIR)
	@sed 's/^  LINK_RULE: [0-9];/  LINK_RULE: $(1);/' $(ORDER_CASES)/link_order.m > $(MODEL_DIR)/link_order_$(1).m
	@grep -q '^  LINK_RULE: $(1);' $(MODEL_DIR)/link_order_$(1).m
	@rumur --threads 1 --output $(MODEL_DIR)/link_order_$(1).c $(MODEL_DIR)/link_order_$(1).m
	@gcc -O2 -mcx16 -o $(MODEL_DIR)/link_order_$(1) $(MODEL_DIR)/link_order_$(1).c -lpthread
	@timeout 300 $(MODEL_DIR)/link_order_$(1) > $(MODEL_DIR)/link_order_$(1).log 2>&1; echo $$? > $(MODEL_DIR)/link_order_$(1).status
endef

model:
	$(call run_model,1)
	@if [ "$$(cat $(MODEL_DIR)/link_order_1.status)" = 0 ] && grep -q 'No error found' $(MODEL_DIR)/link_order_1.log; then \
	  echo "PASS model, release 1.1 rule: $$(grep -h -o '[0-9]* states' $(MODEL_DIR)/link_order_1.log | tail -1)"; \
	elif [ "$$(cat $(MODEL_DIR)/link_order_1.status)" = 124 ]; then \
	  echo "FAIL model, release 1.1 rule: no result within 300 s"; exit 1; \
	else \
	  echo "FAIL model, release 1.1 rule: $$(grep -h -m 1 'failed\|Assertion\|Invariant\|Liveness' $(MODEL_DIR)/link_order_1.log)"; exit 1; \
	fi

model-fault:
	$(call run_model,0)
	@if grep -q 'Assertion failed.*frames of a lane start out of order\|Assertion failed.*two frames of a lane start' $(MODEL_DIR)/link_order_0.log; then \
	  echo "PASS model fault: no wait fails, $$(grep -h -m 1 'Assertion failed' $(MODEL_DIR)/link_order_0.log | sed 's/.*: //')"; \
	else \
	  echo "FAIL model fault: no counterexample without the wait"; exit 1; \
	fi
