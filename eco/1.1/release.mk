# release 1.1: the functional ECO of the link scheduler on the routed database of release 1.0
R11 := build/release-1.1
R11_SRC := $(R11)/src
R11_PATCHES := $(sort $(wildcard eco/1.1/*.patch))
R11_RTL = $(R11_SRC)/rtl/drs_pkg.sv $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(R11_SRC)/rtl/*.sv)))
R11_UNIT := drs_link_scheduler
R11_INSTANCE := u_link_scheduler

# the flow's steps on the release 1.1 folders
R11_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/flow/stages.mk -f $(CURDIR)/eco/1.1/stages.mk DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(R11)/$(1) RESULTS_DIR=$(CURDIR)/$(R11)/$(1)/results \
  REPORTS_DIR=$(CURDIR)/$(R11)/$(1)/reports LOG_DIR=$(CURDIR)/$(R11)/$(1)/logs \
  OBJECTS_DIR=$(CURDIR)/$(R11)/$(1)/objects
R11_RESULTS := $(R11)/flow/results

# sources: those of release 1.0 with the patches of eco/1.1
INPUTS_r11_sources := $(RTL) $(sort $(wildcard tb/*.sv)) $(R11_PATCHES)
.PHONY: release-1.1-sources release-1.1-synth release-1.1-eco release-1.1
release-1.1-sources: $(STAMPS)/r11_sources.done

$(STAMPS)/r11_sources.done: $(STAMPS)/r11_sources.sum
	rm -rf $(R11_SRC)
	mkdir -p $(R11_SRC)
	cp -r rtl tb $(R11_SRC)/
	for patch in $(R11_PATCHES); do patch -s -p1 -d $(R11_SRC) < $$patch || exit 1; done
	@changed=$$(diff -rq rtl $(R11_SRC)/rtl | awk '{print $$2}'); \
	if [ "$$changed" != "rtl/$(R11_UNIT).sv" ]; then echo "the patches change $$changed, not $(R11_UNIT) alone"; exit 1; fi
	@touch $@

# synthesis of the changed RTL, the netlist that the ECO is compared with
INPUTS_r11_synth := $(STAMPS)/r11_sources.done $(INPUTS_synth)
release-1.1-synth: $(STAMPS)/r11_synth.done
$(STAMPS)/r11_synth.sum: $(STAMPS)/r11_sources.done
$(STAMPS)/r11_synth.done: $(STAMPS)/r11_synth.sum
	$(call R11_FLOW,synth) VERILOG_FILES="$(addprefix $(CURDIR)/,$(R11_RTL))" do-1_2_netlist
	@touch $@

# registers that the change removes or changes, and the fan-in cones of the changed ones
INPUTS_r11_patch := $(STAMPS)/r11_synth.done eco/1.1/register_changes.py eco/1.1/cones.tcl
$(STAMPS)/r11_patch.sum: $(STAMPS)/r11_synth.done
$(STAMPS)/r11_patch.done: $(STAMPS)/r11_patch.sum
	python3 eco/1.1/register_changes.py --top $(R11_UNIT) --folder $(R11)/eco/changes \
	  --old rtl/drs_pkg.sv rtl/drs_crc16.sv rtl/$(R11_UNIT).sv \
	  --new $(R11_SRC)/rtl/drs_pkg.sv $(R11_SRC)/rtl/drs_crc16.sv $(R11_SRC)/rtl/$(R11_UNIT).sv \
	  --out $(R11)/eco/changes.txt
	$(call R11_FLOW,eco) ECO_NETLIST=$(CURDIR)/$(R11)/synth/results/1_2_yosys.v \
	  ECO_CHANGES=$(CURDIR)/$(R11)/eco/changes.txt ECO_PATCH=$(CURDIR)/$(R11)/eco/patch.txt \
	  ECO_UNIT=$(R11_INSTANCE) do-r11-cones
	@touch $@

# the ECO on the final database of release 1.0
INPUTS_r11_eco := $(STAMPS)/r11_patch.done $(STAMPS)/final.done $(RESULTS)/6_final.odb eco/1.1/functional_eco.tcl \
  eco/1.1/stages.mk constraints/kiruna_drs.sdc flow/config.mk tools/flow.mk
release-1.1-eco: $(STAMPS)/r11_eco.done
$(STAMPS)/r11_eco.sum: $(STAMPS)/r11_patch.done $(STAMPS)/final.done
$(STAMPS)/r11_eco.done: $(STAMPS)/r11_eco.sum
	mkdir -p $(R11_RESULTS)
	cp $(RESULTS)/6_final.odb $(R11_RESULTS)/1_0_final.odb
	cp $(RESULTS)/6_final.sdc $(R11_RESULTS)/1_0_final.sdc
	$(call R11_FLOW,flow) ECO_PATCH=$(CURDIR)/$(R11)/eco/patch.txt do-r11-eco
	@touch $@

# fill, final database, netlist, parasitics and GDS of the ECO
INPUTS_r11_final := $(STAMPS)/r11_eco.done $(R11_RESULTS)/5_5_eco.odb flow/config.mk tools/flow.mk \
  flow/stages.mk flow/report_stage.tcl constraints/kiruna_drs_shift.sdc
release-1.1: $(STAMPS)/r11_final.done
$(STAMPS)/r11_final.sum: $(STAMPS)/r11_eco.done
$(STAMPS)/r11_final.done: $(STAMPS)/r11_final.sum
	cp $(R11_RESULTS)/5_5_eco.odb $(R11_RESULTS)/5_route.odb
	cp $(R11_RESULTS)/5_5_eco.sdc $(R11_RESULTS)/5_route.sdc
	$(call R11_FLOW,flow) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds report-final
	@touch $@
