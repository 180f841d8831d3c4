export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = kiruna_drs
export DESIGN_NICKNAME = kiruna_drs
export PLATFORM = ihp-sg13g2
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES = 8

# design
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/drs_pkg.sv \
  $(filter-out %/drs_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/kiruna_drs.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# memories
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x16_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# corners
export CORNERS = slow fast

# synthesis
# synthesis buffers stay. removing them at the floorplan gave a hundred times the overflow at
# the trial route of the placed design.
export REMOVE_ABC_BUFFERS = 0

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export CORE_UTILIZATION_TARGET = 52
export CORE_ASPECT = 1.5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
# global-route adjustments of Metal2 to Metal5, for placement and routing alike. Metal2 holds the
# cells' pin access and every macro pin, so it keeps half its tracks for the detailed router.
# Metal3 carries the channel buses, and Metal4 and Metal5 have little else on them.
export ROUTE_LAYER_ADJUSTMENTS = 0.5 0.35 0.15 0.15
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# macros
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_CHANNEL = 60
export MACRO_WEST_GAP = 90
export MACRO_EAST_GAP = 60
export MACRO_GRID = 7.2
export MACRO_EAST_CORRIDOR = 21.6
export MACRO_LANDING_WIDTH = 60
export MACRO_LANDING_DENSITY = 40
export MACRO_KEEPOUT = 10
export MACRO_PLACE_HALO = 10 10

# rows and power grid
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/port_registers.tcl
export PORT_REGISTER_REACH = 20
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_place.tcl
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# repair margins
# sign-off's extraction loads the wires 12% more at the slow corner than the flow's own.
export CAP_MARGIN = 15
export SLEW_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_MAX_SKEW = 0.2
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_BALANCE_CELL = sg13g2_buf_4
export HOLD_SLACK_MARGIN = 0.1

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl

# routing
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
