# backlog of design review case 21, measured by the release 1.1 bench on the RTL of either release.
# Release 1.0 runs with +backlog_report, which prints the figures and leaves the release 1.1 targets and
# link rule unjudged. Every other check of the bench still applies.
BACKLOG := build/backlog
BACKLOG_FIGURES := backlog_accept_rate_mhz backlog_link_share_pct backlog_idle_waiting_pct_link0 \
  backlog_idle_waiting_pct_link1
backlog_models = $(verification_models) $(VERIFICATION_DIR)/cell_models.v tests/clock_gate_model.v

# $(call backlog_run,RELEASE,RTL FOLDER,PLUSARGS) builds and runs the bench, and fails unless it passes
# and prints every figure
define backlog_run
	@rm -rf $(BACKLOG)/$(1); mkdir -p $(BACKLOG)/$(1)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
	  --x-assign unique -j 4 --Mdir $(BACKLOG)/$(1)/obj --top-module kiruna_drs_tb -o bench \
	  $(backlog_models) $(2)/drs_pkg.sv $$(ls $(2)/*.sv | grep -v '/drs_pkg.sv$$') \
	  $(R11_SRC)/tb/drs_model.sv $(R11_SRC)/tb/kiruna_drs_tb.sv > $(BACKLOG)/$(1)/build.log 2>&1 \
	  || { tail -20 $(BACKLOG)/$(1)/build.log; exit 1; }
	$(BACKLOG)/$(1)/obj/bench +verilator+seed+1 +test=backlog $(3) +period_ns=8.316 > $(BACKLOG)/$(1)/backlog.log 2>&1; \
	  grep '^backlog:' $(BACKLOG)/$(1)/backlog.log; \
	  status=0; for figure in $(BACKLOG_FIGURES); do \
	    grep -q "^FIGURE $$figure " $(BACKLOG)/$(1)/backlog.log || { echo "FAIL backlog $(1): no figure $$figure"; status=1; }; \
	  done; \
	  grep -q '^BENCH PASS' $(BACKLOG)/$(1)/backlog.log || { grep -m 5 '^ERROR' $(BACKLOG)/$(1)/backlog.log; \
	    echo "FAIL backlog $(1): the bench failed, see $(BACKLOG)/$(1)/backlog.log"; status=1; }; \
	  grep -h '^FIGURE backlog_' $(BACKLOG)/$(1)/backlog.log | tee $(BACKLOG)/$(1)/figures.log; \
	  exit $$status
endef

.PHONY: backlog-1.0 backlog-1.1

backlog-1.0: release-1.1-sources $(VERIFICATION_DIR)/cell_models.v
	$(call backlog_run,release-1.0,$(patsubst %/,%,$(dir $(firstword $(RTL)))),+backlog_report)

backlog-1.1: release-1.1-sources $(VERIFICATION_DIR)/cell_models.v
	$(call backlog_run,release-1.1,$(R11_SRC)/rtl,)
