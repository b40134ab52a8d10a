FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
TILE_BUILD ?= $(PROJECT_DIR)/build/sw_tile

export DESIGN_NAME = sw_tile
export DESIGN_NICKNAME = sw_tile
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES = $(TILE_BUILD)/synth/sw_tile.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/sw_tile.sdc
export TILE_SDC = $(SDC_FILE)
export TILE_SDC_MODE = layout

# libraries and corners
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform sets its own list after this file, so the override keeps ours.
# DFFHQx4 has no scan twin, and the scan flops may be sized up once swapped in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TILE_UTILIZATION = 0.46
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan.tcl
export TILE_SCAN_CHAINS = 16
export TILE_SCAN_LENGTH = 600

# spare cells
# About 1.5% of the placed cells in groups on a grid that follows the logic,
# which lies in the cross of channels between the four banks.
export SPARE_TCL = $(PROJECT_DIR)/flow/common/spares.tcl
export SPARE_PREFIX = spare_
export SPARE_GROUP = SDFHx1 2 NAND2x1 1 NOR2x1 1 INVx1 2 AO22x1 1 OA22x2 1 BUFx2 1 TIEHIx1 1
export SPARE_FLAVOUR = R
export SPARE_GROUPS = 41
export SPARE_BIN = 20

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl

# routing
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# threshold recovery after detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/leakage.tcl
export LEAKAGE_SETUP_MARGIN = 20

export SKIP_REPORT_METRICS = 1
