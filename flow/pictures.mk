# this file is read twice: by the root Makefile, which names the layout, and by the flow's make,
# which knows the kit's LEF files.
ifndef OPENROAD_CMD

# standard cells by unit over the macros
DEF_FILE ?= $(RESULTS)/6_final.def
PICTURE_UNITS ?= doc/layout_units.png
PICTURE_STAGE := $(if $(filter $(RESULTS)/6_final.def,$(DEF_FILE)),$(STAMPS)/final.done)

.PHONY: picture-units
picture-units: $(PICTURE_STAGE) $(DEF_FILE) scripts/picture_units.py
	$(FLOW) -f $(CURDIR)/flow/pictures.mk do-picture-units DEF_FILE=$(abspath $(DEF_FILE)) \
	  PICTURE_UNITS=$(abspath $(PICTURE_UNITS))

else

.PHONY: do-picture-units
do-picture-units:
	$(PYTHON_EXE) $(PROJECT_DIR)/scripts/picture_units.py --def $(DEF_FILE) \
	  --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --out $(PICTURE_UNITS)

endif
