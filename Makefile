BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
STAMPS := $(BUILD)/stamps

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  -f $(CURDIR)/flow/stages.mk DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
  RESULTS_DIR=$(CURDIR)/$(RESULTS) REPORTS_DIR=$(CURDIR)/$(REPORTS) \
  LOG_DIR=$(CURDIR)/$(BUILD)/logs OBJECTS_DIR=$(CURDIR)/$(BUILD)/objects

# inputs of each stage
RTL := $(sort $(wildcard rtl/*.sv))
INPUTS_synth := $(RTL) constraints/kiruna_drs.sdc tools/synth.tcl tools/flow.mk flow/config.mk
INPUTS_floorplan := $(RESULTS)/1_2_yosys.v $(RESULTS)/1_2_yosys.sdc flow/config.mk tools/flow.mk \
  flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl flow/route_layers.tcl flow/macros.tcl \
  flow/rows.tcl flow/pdn.tcl
INPUTS_global_place := $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
  tools/flow.mk flow/stages.mk flow/scan_stitch.tcl flow/pins.tcl flow/port_registers.tcl \
  flow/check_global_place.tcl constraints/kiruna_drs_shift.sdc
INPUTS_place := $(RESULTS)/3_3_place_gp.odb flow/config.mk tools/flow.mk flow/stages.mk \
  flow/repair_place.tcl flow/report_place.tcl

.PHONY: all synth floorplan place ci-flow congestion picture check-floorplan clean FORCE
all: place

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done

# a stage is redone when the sum of its inputs changes. the sum file is only rewritten when it
# differs, so its date moves with the content alone.
$(STAMPS)/%.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.done: $(STAMPS)/synth.sum
	$(FLOW) do-1_2_netlist do-1_synth
	@touch $@

$(STAMPS)/floorplan.sum: $(STAMPS)/synth.done
$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.sum
	$(FLOW) do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
	  do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc def-floorplan
	@touch $@

# synthesis through global placement, with the checks of every landing
$(STAMPS)/global_place.sum: $(STAMPS)/floorplan.done
$(STAMPS)/global_place.done: $(STAMPS)/global_place.sum
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp check-global-place
	@touch $@

ci-flow: $(STAMPS)/global_place.done

$(STAMPS)/place.sum: $(STAMPS)/global_place.done
$(STAMPS)/place.done: $(STAMPS)/place.sum
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc def-place report-place
	@touch $@

congestion: $(STAMPS)/place.done
	$(FLOW) congestion-place

picture: $(STAMPS)/place.done
	$(FLOW) picture-place
	@echo $(REPORTS)/3_place.png

# the placed design must pass, and each copy spoiled by a case under tests/cases must fail.
check-floorplan: $(STAMPS)/place.done
	$(FLOW) check-floorplan
	@mkdir -p $(BUILD)/cases
	@for case in tests/cases/*.sed; do \
	  name=$(BUILD)/cases/$$(basename $$case .sed); \
	  sed -E -f $$case $(RESULTS)/3_place.def > $$name.def; \
	  if $(FLOW) check-floorplan PLACED_DEF_CHECKED=$(CURDIR)/$$name.def > $$name.log 2>&1; then \
	    echo "$$case: the check passed a spoiled layout"; exit 1; \
	  fi; \
	  echo "$$case: fails as it must"; grep '^FAIL' $$name.log; \
	done

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(BUILD)/cases $(STAMPS)
