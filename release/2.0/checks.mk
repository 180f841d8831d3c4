# checks of the release 2.0 layout and RTL

# the floorplan and scan targets on the final layout with its spares, every macro held to release
# 1.2's place and orientation
.PHONY: check-floorplan-2.0-final equivalence-2.0 signoff-scripts-2.0 verification-2.0
check-floorplan-2.0-final: $(STAMPS)/r20_place.done $(STAMPS)/r20_release.done
	$(R20_FLOW) check-floorplan-2.0 PLACED_DEF_CHECKED=$(CURDIR)/$(R20_RELEASE_RESULTS)/6_final.def

# equivalence of the final netlist and release 2.0's RTL
equivalence-2.0: $(STAMPS)/r20_release.done
	$(R20_FLOW) -f $(CURDIR)/tools/equivalence.mk EQUIVALENCE_DIR=$(CURDIR)/$(R20)/equivalence \
	  EQUIVALENCE_ODB=$(CURDIR)/$(R20_RELEASE_RESULTS)/6_final.odb do-equivalence

# the project's own sign-off scripts on the final layout and the sign-off run's parasitics
R20_CHECKS_FLOW = $(R20_RELEASE_FLOW) -f $(CURDIR)/scripts/checks.mk NUM_CORES=4 \
  CHECKS_DIR=$(CURDIR)/$(R20_CHECKS) CHECKED_DEF=$(CURDIR)/$(R20_RELEASE_RESULTS)/6_final.def \
  CHECKED_GDS=$(CURDIR)/$(R20_RELEASE_RESULTS)/6_final.gds CHECKED_RTL=$(CURDIR)/$(R20_SRC)/rtl \
  CHECKED_PARASITICS=$(CURDIR)/build/signoff/kiruna_drs-2.0.2/parasitics \
  CHECKED_FLOORPLAN_LOG=$(CURDIR)/$(R20)/flow/logs/2_1_floorplan.log

signoff-scripts-2.0: $(STAMPS)/r20_release.done
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
	  $(R20_CHECKS_FLOW) check-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL signoff scripts of release 2.0:$$failed"; exit 1; fi; \
	echo "PASS signoff scripts of release 2.0: all $(words $(SIGNOFF_SCRIPTS))"

# the predictor against its model with the release 1.1 bench, the proofs of mutants 18 and 90 of
# release 1.0 and of release 2.0's mutants 90 and 110, the comparison of each gated unit with
# release 1.1's, and the test of a reset held from the first edge on the RTL and both netlists
verification-2.0: release-2.0-sources release-2.0.1-sources $(STAMPS)/r20_release.done
	@status=0; \
	$(MAKE) --no-print-directory predictor-model PREDICTOR_DESIGN=designs/kiruna_drs-2.0.2.json \
	  PREDICTOR_BENCH=$(R201_SRC)/tb VERIFICATION_DIR=$(R20)/verification || status=1; \
	$(MAKE) --no-print-directory proofs proofs-2.0 proofs-2.0-fault || status=1; \
	$(MAKE) --no-print-directory gating-proofs gating-proofs-fault || status=1; \
	$(MAKE) --no-print-directory reset-start-rtl reset-start-fault || status=1; \
	$(MAKE) --no-print-directory reset-start-netlist || status=1; \
	$(MAKE) --no-print-directory reset-start-netlist RESET_START_NETLIST=$(R20_RELEASE_RESULTS)/6_final.v \
	  RESET_START_DIR=build/reset_start/final || status=1; \
	exit $$status

# checks of every landing: the floorplan and scan targets of the placed design with its spoiled
# copies, equivalence of the placed netlist and the RTL, and the verification that fits a landing
.PHONY: check-floorplan-2.0 equivalence-2.0-placed test-verification-2.0
check-floorplan-2.0: release-2.0-floorplan-check release-2.0-floorplan-check-cases

equivalence-2.0-placed: $(STAMPS)/r20_place.done
	$(R20_FLOW) -f $(CURDIR)/tools/equivalence.mk EQUIVALENCE_DIR=$(CURDIR)/$(R20)/equivalence \
	  EQUIVALENCE_ODB=$(CURDIR)/$(R20_RESULTS)/3_place.odb do-equivalence

test-verification-2.0: release-2.0-sources
	@status=0; \
	$(MAKE) --no-print-directory reset-start-rtl reset-start-fault || status=1; \
	$(MAKE) --no-print-directory gating-proofs-fault || status=1; \
	exit $$status

# picture of the final layout with its routing, cut to 64 colours for the README
.PHONY: picture-2.0
picture-2.0: $(STAMPS)/r20_release.done
	$(R20_RELEASE_FLOW) -f $(CURDIR)/eco/1.2/checks.mk do-r12-picture PICTURE_ROUTING=1 PICTURE_PIXELS=2400 \
	  R12_PICTURE=$(CURDIR)/$(R20)/layout.png
	convert $(R20)/layout.png -colors 64 PNG8:doc/layout.png
