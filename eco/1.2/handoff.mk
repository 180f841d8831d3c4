# this file is read twice: by the root Makefile after flow/handoff.mk, and by the flow's make,
# which knows the kit's LEF and Liberty files.
ifndef OPENROAD_CMD

# hand-off of release 1.1 beside that of release 1.2
HANDOFF_1_1 ?= build/handoff-1.1
HANDOFF_WORK_1_1 ?= build/handoff_work-1.1

.PHONY: handoff-1.1 handoff-compare handoff-compare-1.1 spare-places picture-spares
handoff-1.1:
	$(MAKE) --no-print-directory handoff HANDOFF=$(HANDOFF_1_1) HANDOFF_WORK=$(HANDOFF_WORK_1_1) \
	  HANDOFF_SOURCE=$(R11_RESULTS) HANDOFF_EXTRACTION=flow HANDOFF_GDS=copied HANDOFF_DIGESTS=

# the views of release 1.2 against those of release 1.1, port by port, with the bars and spoiled
# views of release 1.1 against 1.0. the spares touch no port, but their tie nets make the router
# rework wires of release 1.1 nearby.
# leakage is reported apart and has no bar, because the spares add to it. the views carry none,
# so it is summed from each hand-off netlist with the cell_leakage_power of every cell.
HANDOFF_RELEASE ?= 1.2
HANDOFF_EARLIER ?= $(HANDOFF_1_1)
HANDOFF_EARLIER_RELEASE ?= 1.1

handoff-compare: $(HANDOFF_VIEWS) $(HANDOFF)/$(HANDOFF_NAME).v
	@status=0; \
	for scene in $(HANDOFF_SCENES); do \
	  [ -f $(HANDOFF_EARLIER)/$(HANDOFF_NAME)_$$scene.lib ] || { echo "FAIL views: no release $(HANDOFF_EARLIER_RELEASE) view of $$scene, run make handoff-$(HANDOFF_EARLIER_RELEASE)"; status=1; continue; }; \
	  $(call compare_views,$(HANDOFF)/$(HANDOFF_NAME)_$$scene.lib,$(HANDOFF_EARLIER)/$(HANDOFF_NAME)_$$scene.lib,$$scene) || status=1; \
	done; \
	mkdir -p $(HANDOFF_WORK)/cases; \
	for case in views_throttle_late views_scan_in_heavier; do \
	  spoiled=$(HANDOFF_WORK)/cases/$$case.lib; expected=$$(sed -n '1s/^# fails with: //p' tests/cases/handoff/$$case.awk); \
	  awk -f tests/cases/handoff/$$case.awk $(HANDOFF)/$(HANDOFF_NAME)_func_slow.lib > $$spoiled; \
	  if cmp -s $$spoiled $(HANDOFF)/$(HANDOFF_NAME)_func_slow.lib; then echo "$$case.awk: changes nothing"; status=1; \
	  elif $(call compare_views,$$spoiled,$(HANDOFF_EARLIER)/$(HANDOFF_NAME)_func_slow.lib,spoiled) > $$spoiled.log; then \
	    echo "$$case.awk: the comparison passed a spoiled view"; status=1; \
	  elif grep -q "^FAIL.*$$expected" $$spoiled.log; then echo "$$case.awk: fails as it must"; grep '^FAIL' $$spoiled.log; \
	  else echo "$$case.awk: fails, but not with '$$expected'"; grep '^FAIL' $$spoiled.log; status=1; fi; \
	done; \
	if [ -f $(HANDOFF_EARLIER)/$(HANDOFF_NAME).v ]; then \
	  $(FLOW) -f $(CURDIR)/eco/1.2/handoff.mk do-handoff-leakage HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	    LEAKAGE_NEW=$(CURDIR)/$(HANDOFF)/$(HANDOFF_NAME).v LEAKAGE_NEW_NAME=$(HANDOFF_RELEASE) \
	    LEAKAGE_OLD=$(CURDIR)/$(HANDOFF_EARLIER)/$(HANDOFF_NAME).v LEAKAGE_OLD_NAME=$(HANDOFF_EARLIER_RELEASE) || status=1; \
	else echo "FAIL leakage: no release $(HANDOFF_EARLIER_RELEASE) netlist, run make handoff-$(HANDOFF_EARLIER_RELEASE)"; status=1; fi; \
	exit $$status

handoff-compare-1.1:
	$(MAKE) --no-print-directory handoff-compare HANDOFF=$(HANDOFF_1_1) HANDOFF_WORK=$(HANDOFF_WORK_1_1) \
	  HANDOFF_SOURCE=$(R11_RESULTS) \
	  HANDOFF_EXTRACTION=flow HANDOFF_GDS=copied HANDOFF_DIGESTS= HANDOFF_RELEASE=1.1 HANDOFF_EARLIER=$(HANDOFF_1_0) HANDOFF_EARLIER_RELEASE=1.0

# places of the spare and tie cells, and a picture of their clusters
SPARES_DEF ?= $(R12_RESULTS)/6_final.def
SPARES_STAGE := $(if $(filter $(R12_RESULTS)/6_final.def,$(SPARES_DEF)),$(STAMPS)/r12_final.done)
SPARE_PLACES ?= doc/spares.csv
PICTURE_SPARES ?= doc/layout_spares.png
PICTURE_SPARES_DRAWN ?= $(R12)/layout_spares.png

spare-places: $(SPARES_STAGE) $(SPARES_DEF) scripts/spare_places.py
	$(FLOW) -f $(CURDIR)/eco/1.2/handoff.mk do-spare-places SPARES_DEF=$(abspath $(SPARES_DEF)) \
	  SPARE_PLACES=$(abspath $(SPARE_PLACES))

picture-spares: $(SPARES_STAGE) $(SPARES_DEF) scripts/picture_spares.py scripts/spare_places.py
	@mkdir -p $(dir $(PICTURE_SPARES_DRAWN))
	$(FLOW) -f $(CURDIR)/eco/1.2/handoff.mk do-picture-spares SPARES_DEF=$(abspath $(SPARES_DEF)) \
	  PICTURE_SPARES_DRAWN=$(abspath $(PICTURE_SPARES_DRAWN))
	convert $(PICTURE_SPARES_DRAWN) -colors 64 PNG8:$(PICTURE_SPARES)

else

HANDOFF_LEAKAGE_LIBS_slow = $(SLOW_LIB_FILES)
HANDOFF_LEAKAGE_LIBS_typ = $(TYP_LIB_FILES)
HANDOFF_LEAKAGE_LIBS_fast = $(FAST_LIB_FILES)

.PHONY: do-handoff-leakage do-spare-places do-picture-spares
do-handoff-leakage:
	@status=0; $(foreach corner,$(HANDOFF_CORNERS),$(PYTHON_EXE) $(PROJECT_DIR)/scripts/handoff_leakage.py \
	  --corner $(corner) --libs $(HANDOFF_LEAKAGE_LIBS_$(corner)) --new $(LEAKAGE_NEW) --old $(LEAKAGE_OLD) \
	  --new-name $(LEAKAGE_NEW_NAME) --old-name $(LEAKAGE_OLD_NAME) || status=1;) exit $$status

do-spare-places:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/spare_places.py --def $(SPARES_DEF) --lef $(SC_LEF) --out $(SPARE_PLACES)

do-picture-spares:
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) $(PROJECT_DIR)/scripts/picture_spares.py --def $(SPARES_DEF) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --out $(PICTURE_SPARES_DRAWN)

endif
