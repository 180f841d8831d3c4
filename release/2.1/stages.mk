# stages of release 2.1 that differ from release 2.0's, run with the flow's own variables

# clock taps ahead of the tree, behind the flow's own settings of the tree builder
export CTS_PARTS_TCL := $(PRE_CTS_TCL)
export PRE_CTS_TCL = $(RELEASE_21_DIR)/pre_cts.tcl

# hold margin of the routed design
do-5_4_eco do-5_5_slew: export HOLD_SLACK_MARGIN = $(ROUTED_HOLD_SLACK_MARGIN)

# the flow's final GDS without the dates of the run, so that two builds give the same bytes
.PHONY: do-gds-undated
do-gds-undated:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/handoff_gds.py write $(RESULTS_DIR)/6_final.gds $(RESULTS_DIR)/6_final_undated.gds
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/handoff_gds.py compare $(RESULTS_DIR)/6_final_undated.gds $(RESULTS_DIR)/6_final.gds
	mv $(RESULTS_DIR)/6_final_undated.gds $(RESULTS_DIR)/6_final.gds

# the global route's own estimates, for the correlation with the final layout
.PHONY: grt-estimates
grt-estimates:
	@mkdir -p $(WORK_HOME)/estimates
	$(foreach corner,slow fast,GRT_ODB=$(RESULTS_DIR)/5_1_grt.odb GRT_SDC=$(RESULTS_DIR)/5_1_grt.sdc GRT_CORNER=$(corner) \
	  GRT_LIBS="$(if $(filter slow,$(corner)),$(SLOW_LIB_FILES),$(FAST_LIB_FILES))" \
	  GRT_TSV=$(WORK_HOME)/estimates/grt_$(corner).tsv GRT_SPEF=$(WORK_HOME)/estimates/grt_$(corner).spef \
	  GRT_DEF=$(if $(filter slow,$(corner)),$(WORK_HOME)/estimates/5_1_grt.def) \
	  $(OPENROAD_CMD) $(FLOW_DIR)/grt_estimates.tcl > $(WORK_HOME)/estimates/grt_$(corner).log 2>&1 || \
	  { grep '^FAIL\|^Error\|ERROR' $(WORK_HOME)/estimates/grt_$(corner).log; exit 1; } ;)

# the estimator's own lengths and vias on release 2.0's stages, for the fit of the wire values
GEOMETRY_SOURCE ?= $(PROJECT_DIR)/build/release-2.0/flow/results
.PHONY: do-estimate-geometry
do-estimate-geometry:
	@mkdir -p $(GEOMETRY_DIR)
	$(foreach run,grt:5_1_grt:global_routing place:3_place:placement cts:4_cts:placement,\
	  GEOMETRY_LIBS="$(SLOW_LIB_FILES)" GEOMETRY_ODB=$(GEOMETRY_SOURCE)/$(word 2,$(subst :, ,$(run))).odb \
	  GEOMETRY_SDC=$(GEOMETRY_SOURCE)/$(word 2,$(subst :, ,$(run))).sdc GEOMETRY_MODE=$(word 3,$(subst :, ,$(run))) \
	  GEOMETRY_OUT=$(GEOMETRY_DIR)/$(word 1,$(subst :, ,$(run))) $(OPENROAD_CMD) $(FLOW_DIR)/estimate_geometry.tcl \
	  > $(GEOMETRY_DIR)/$(word 1,$(subst :, ,$(run))).log 2>&1 || \
	  { tail -n 5 $(GEOMETRY_DIR)/$(word 1,$(subst :, ,$(run))).log; exit 1; } ;)
