# release 2.0: spare cells by the stage of release 1.2 on the final layout of the release 2.0 flow
# this file is read twice: by the root Makefile after release/2.0/release.mk, and by the flow's
# make, which knows the kit's LEF files.
ifndef OPENROAD_CMD

# the flow's steps on the folders of the stage, with the settings of release 1.2's stage
R20_RELEASE := $(R20)/release
R20_RELEASE_RESULTS := $(R20_RELEASE)/results
R20_RELEASE_FLOW = $(R20_FLOW) -f $(CURDIR)/eco/1.2/stages.mk -f $(CURDIR)/release/2.0/spares.mk \
  WORK_HOME=$(CURDIR)/$(R20_RELEASE) RESULTS_DIR=$(CURDIR)/$(R20_RELEASE_RESULTS) \
  REPORTS_DIR=$(CURDIR)/$(R20_RELEASE)/reports LOG_DIR=$(CURDIR)/$(R20_RELEASE)/logs \
  OBJECTS_DIR=$(CURDIR)/$(R20_RELEASE)/objects

# the spare clusters, their tie nets and their routing on the final database of the flow
INPUTS_r20_spares := $(R20_RESULTS)/6_final.odb $(R20_RESULTS)/6_final.sdc eco/1.2/spares.tcl \
  eco/1.2/stages.mk release/2.0/spare_room.tcl constraints/kiruna_drs.sdc $(R20_CONFIG)
.PHONY: release-2.0-spares release-2.0
release-2.0-spares: $(STAMPS)/r20_spares.done
$(STAMPS)/r20_spares.sum: $(STAMPS)/r20_final.done
$(STAMPS)/r20_spares.done: $(STAMPS)/r20_spares.sum
	mkdir -p $(R20_RELEASE_RESULTS)
	cp $(R20_RESULTS)/6_final.odb $(R20_RELEASE_RESULTS)/1_1_final.odb
	cp $(R20_RESULTS)/6_final.sdc $(R20_RELEASE_RESULTS)/1_1_final.sdc
	$(R20_RELEASE_FLOW) do-r20-spare-room do-r12-spares
	@touch $@

# fill, final database, netlist, parasitics, GDS and the reports of timing and clock trees
INPUTS_r20_release := $(R20_RELEASE_RESULTS)/5_5_spares.odb $(R20_CONFIG) flow/stages.mk \
  release/2.0/stages.mk flow/report_stage.tcl release/2.0/clock_trees.tcl constraints/kiruna_drs_shift.sdc
release-2.0: $(STAMPS)/r20_release.done
$(STAMPS)/r20_release.sum: $(STAMPS)/r20_spares.done
$(STAMPS)/r20_release.done: $(STAMPS)/r20_release.sum
	cp $(R20_RELEASE_RESULTS)/5_5_spares.odb $(R20_RELEASE_RESULTS)/5_route.odb
	cp $(R20_RELEASE_RESULTS)/5_5_spares.sdc $(R20_RELEASE_RESULTS)/5_route.sdc
	$(R20_RELEASE_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds report-final \
	  report-clock-trees-final
	@touch $@

# the spare script on the layout, and on copies spoiled by the cases under tests/cases, each of
# which must fail it with the line that its first comment names. the cases of release 1.2 run
# here too, with those that only the count of gated leaves reads.
R20_CHECKS := $(R20)/checks
.PHONY: check-spares-2.0 check-spares-2.0-cases picture-spares-2.0
check-spares-2.0: $(STAMPS)/r20_release.done
	$(R20_RELEASE_FLOW) do-r20-check-spares SPARES_DEF=$(CURDIR)/$(R20_RELEASE_RESULTS)/6_final.def \
	  SPARES_DIR=$(CURDIR)/$(R20_CHECKS)

check-spares-2.0-cases: $(STAMPS)/r20_release.done
	@mkdir -p $(R20_CHECKS)/cases; failed=0; \
	for case in $(CASES)/spares_*.sed $(CASES)/gated_spares_*.sed; do \
	  name=$$(basename $$case .sed); copy=$(R20_CHECKS)/cases/$$name.def; \
	  expected=$$(sed -n '1s/^# fails with: //p' $$case); \
	  if ! $(call spoiled,$$name.sed,$(R20_RELEASE_RESULTS)/6_final.def,$$copy); then echo "$$name: changes nothing"; failed=1; \
	  elif $(R20_RELEASE_FLOW) do-r20-check-spares SPARES_DEF=$(CURDIR)/$$copy SPARES_DIR=$(CURDIR)/$(R20_CHECKS)/cases/$$name \
	      > $(R20_CHECKS)/cases/$$name.log 2>&1; then echo "$$name: the check passed a spoiled layout"; failed=1; \
	  elif [ -n "$$expected" ] && grep -q "^FAIL spares $$expected" $(R20_CHECKS)/cases/$$name.log; then \
	    echo "$$name: fails as it must"; grep -h '^FAIL' $(R20_CHECKS)/cases/$$name.log; \
	  else echo "$$name: fails, but not with 'FAIL spares $$expected'"; grep -h '^FAIL' $(R20_CHECKS)/cases/$$name.log; failed=1; fi; \
	done; \
	[ $$failed -eq 0 ]

# map of the clusters, kept in the build folder
picture-spares-2.0: $(STAMPS)/r20_release.done
	$(R20_RELEASE_FLOW) -f $(CURDIR)/eco/1.2/handoff.mk do-picture-spares \
	  SPARES_DEF=$(CURDIR)/$(R20_RELEASE_RESULTS)/6_final.def PICTURE_SPARES_DRAWN=$(CURDIR)/$(R20)/layout_spares.png

else

# clock access counts only the leaves that no clock gate stops, and the gated leaves are listed
# apart with their gate and its enable
# the blocks of rows that the flow kept free in the channels are freed for the clusters
.PHONY: do-r20-spare-room
do-r20-spare-room:
	mkdir -p $(LOG_DIR)
	set -o pipefail; SPARE_ROOM_ODB=$(RESULTS_DIR)/1_1_final.odb $(OPENROAD_CMD) $(RELEASE_DIR)/spare_room.tcl 2>&1 \
	  | tee $(LOG_DIR)/5_5_spare_room.log

.PHONY: do-r20-check-spares
do-r20-check-spares:
	mkdir -p $(SPARES_DIR)
	set -o pipefail; $(PYTHON_EXE) $(PROJECT_DIR)/scripts/check_spares.py --def $(SPARES_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --keepout $(MACRO_KEEPOUT) --channel $(MACRO_CHANNEL) \
	  --east-corridor $(MACRO_EAST_CORRIDOR) --radius $(SPARE_RADIUS) --spread $(SPARE_SPREAD) \
	  --long-spread $(SPARE_LONG_SPREADS) --prefix $(SPARE_PREFIX) --fanout $(SPARE_FANOUT) --gated-apart \
	  $(if $(SPARES_USABLE),--usable $(SPARES_USABLE)) --csv $(SPARES_DIR)/spares.csv | tee $(SPARES_DIR)/spares.txt

endif
