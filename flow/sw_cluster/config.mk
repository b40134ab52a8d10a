export DESIGN_NAME = sw_cluster
export DESIGN_NICKNAME = sw_cluster
export PLATFORM = asap7

CLUSTER_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
CLUSTER_FLOW := $(CLUSTER_ROOT)/flow/sw_cluster

export SDC_FILE = $(CLUSTER_ROOT)/constraints/sw_cluster.sdc
export CLUSTER_SDC = $(SDC_FILE)
export CLUSTER_SDC_MODE = layout
export VERILOG_FILES = $(CLUSTER_ROOT)/build/sw_cluster/synth/sw_cluster.v

# tile views
TILE_VIEWS ?= $(CLUSTER_ROOT)/build/sw_tile/views
export TILE_LEF ?= $(TILE_VIEWS)/sw_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/sw_tile_slow.lib
TILE_LIB_TYPICAL ?= $(TILE_VIEWS)/sw_tile_typical.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/sw_tile_fast.lib
TILE_GDS ?= $(CLUSTER_ROOT)/build/sw_tile/results/asap7/sw_tile/base/6_final.gds
export ADDITIONAL_LEFS = $(TILE_LEF)
export ADDITIONAL_LIBS = $(TILE_LIB_SLOW)
export ADDITIONAL_GDS = $(TILE_GDS)

# libraries and corners; SLVT is open to repair because the AHB input to the
# slave's hresp register missed setup at SS by 21 ps with RVT and LVT alone
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
# Hold is repaired at the typical corner too, because the tile's insertion
# delay and the cluster's tree scale apart between corners.
export CORNERS = slow typical fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SLOW)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_LIB_TYPICAL)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FAST)

# The platform sets its own list after this file, so the override keeps ours.
# DFFHQx4 has no scan twin, and the scan flops may be sized up once swapped in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQ*

# floorplan
# Four tile columns and two rows with channels between them, over the strip
# that holds the edge adapters and the slave. The outline follows the tile.
export CLUSTER_CHANNEL = 12
export CLUSTER_STRIP = 60
export CLUSTER_NORTH_MARGIN = 10
export CLUSTER_SIDE_MARGIN = 4
CLUSTER_OUTLINE := $(shell awk -v channel=$(CLUSTER_CHANNEL) -v strip=$(CLUSTER_STRIP) \
  -v north=$(CLUSTER_NORTH_MARGIN) -v side=$(CLUSTER_SIDE_MARGIN) \
  '$$1 == "SIZE" { printf "%.3f %.3f", 4 * $$2 + 3 * channel + 2 * side, strip + 2 * $$4 + channel + north; exit }' \
  $(TILE_LEF) 2>/dev/null)
# The rows stop four rows short of the north and south edges. Pins on M5 line
# both edges, and a rail at the edge would get no vias up to M7 under them.
CLUSTER_EDGE_MARGIN = 1.08
export DIE_AREA = 0 0 $(CLUSTER_OUTLINE)
export CORE_AREA = 0 $(CLUSTER_EDGE_MARGIN) $(word 1,$(CLUSTER_OUTLINE)) $(shell awk -v height=$(word 2,$(CLUSTER_OUTLINE)) -v edge=$(CLUSTER_EDGE_MARGIN) 'BEGIN { printf "%.3f", height - edge }')
export FOOTPRINT_TCL = $(CLUSTER_FLOW)/floorplan.tcl
export CLUSTER_PINS_TCL = $(CLUSTER_FLOW)/pins.tcl
export CLUSTER_SOUTH_PINS = $(CLUSTER_ROOT)/build/sw_cluster/south_pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export TAPCELL_TCL = $(CLUSTER_FLOW)/tapcell.tcl
export PDN_TCL = $(CLUSTER_FLOW)/pdn.tcl

# scan: the top's own chains are 128 to 139
export POST_FLOORPLAN_TCL = $(CLUSTER_FLOW)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(CLUSTER_FLOW)/global_place.tcl
export CLUSTER_FIRST_CHAIN = 128
export CLUSTER_SCAN_CHAINS = 12
export CLUSTER_SCAN_LENGTH = 600
export CLUSTER_SCAN_SKIP = u_reset.u_sync.*

# spare cells
# About 1.5% of the placed cells in groups on a grid that follows the logic.
# The slave gets more: groups rich in NAND2 and NOR2 at its response
# registers, where the decode is the top's tightest path, and groups rich in
# AO22 along its read data registers. The response groups also hold delay
# cells: a change there decodes AHB inputs in two or three gates, which missed
# hold at FF by up to 27 ps in a trial on the routed base, and the decode that
# it joins has no setup to spare for padding at the register.
export SPARE_TCL = $(CLUSTER_ROOT)/flow/common/spares.tcl
export SPARE_PREFIX = spare_
export SPARE_GROUP = SDFHx1 2 NAND2x1 1 NOR2x1 1 INVx1 2 AO22x1 1 OA22x2 1 BUFx2 1 TIEHIx1 1
export SPARE_FLAVOUR = R
export SPARE_GROUPS = 41
export SPARE_BIN = 40
export SPARE_NEAR_FLAVOUR = L
export SPARE_NEAR_SETS = response data
export SPARE_response_REGISTERS = u_ahb.hresp* u_ahb.hreadyout* u_ahb.issue*
export SPARE_response_GROUPS = 4
export SPARE_response_GROUP = SDFHx1 1 NAND2x1 2 NOR2x1 2 INVx1 2 AO22x1 1 OA22x2 1 BUFx2 1 HB4xp67 2 TIEHIx1 1
export SPARE_data_REGISTERS = u_ahb.hrdata*
export SPARE_data_GROUPS = 11
export SPARE_data_GROUP = NAND2x1 1 NOR2x1 1 INVx1 1 AO22x1 3 OA22x2 1 BUFx2 1 TIEHIx1 1
# The response registers keep a setup reserve through the layout (the SDC's
# layout mode), set by a trial of the identification register as a change on
# the placed base: without it the change missed setup at SS by 10 ps there.
export CLUSTER_RESPONSE_RESERVE = 40

# placement
export PLACE_DENSITY = 0.40
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL = $(CLUSTER_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# clock tree
# The tree builder clocks the top's own registers from a head at their
# centre. The tiles hang on a trunk of their own from the north clock pin,
# and delay buffers balance the two against the tile's insertion delay.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CLUSTER_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(CLUSTER_FLOW)/cts.tcl
export CLOCK_CELLS_TCL = $(CLUSTER_FLOW)/clock_cells.tcl
export CLOCK_TRUNK_TCL = $(CLUSTER_FLOW)/clock_trunk.tcl
export CLOCK_BALANCE_TCL = $(CLUSTER_FLOW)/clock_balance.tcl
export SCAN_ORDER_TCL = $(CLUSTER_FLOW)/scan_order.tcl
export TILE_VIEWS
export CLOCK_CORNERS = $(CORNERS)
export CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_R
export CLOCK_DELAY_CELL = BUFx4_ASAP7_75t_R
export CLOCK_DELAY_SIZES = BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R \
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R
# The top's registers are clocked ahead of the tiles' registers. The balance
# works on global-route estimates on the mean of SS and FF, and the routed top
# extracted as sign-off does it comes out about 30 ps further ahead than the
# setting. The register tree scales less between corners than the trunk and
# the tile's own tree, so the two corners cannot be set apart with buffers.
# The setting is chosen from the hold needs of both directions: on the
# release placement 0 left 446 cells on adapter-to-tile paths, -20 left 1,354
# on tile-to-adapter paths, which fan out to every entry of an egress buffer,
# and -7 needed the fewest cells in all.
export CLOCK_TOP_LEAD = -7
# With a tighter skew limit the tree builder kept a reserve for deliberate
# skew and grew ten levels and 530 ps deep. At 80 ps it is five levels and
# about 300 ps deep, with 25 ps of skew.
export CTS_ARGS = -clk_nets clock_registers -max_skew 80 -sink_clustering_size 30 \
  -buf_list {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
export SETUP_SLACK_MARGIN = 20

# routing
# Setup is repaired after a first global route, with the port budgets'
# reference register picked again on its estimates. Hold waits for the
# extracted layout, because the estimates of the clock wires are off by up to
# 14%, and a repair on them padded paths that met hold once routed. The
# routed repair keeps 20 ps of setup on the paths it pads, as the repairs
# before routing do, which covers the gap between the flow's extraction and
# sign-off at SS (about 5 ps) and the wires of the new cells. Only the nets
# that it changes are routed again, and the stage ends with the timing of
# its own routing (5_route_timing.rpt).
export PRE_GLOBAL_ROUTE_TCL = $(CLUSTER_FLOW)/route_repair.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_DETAIL_ROUTE_TCL = $(CLUSTER_FLOW)/route_hold.tcl
export ROUTED_HOLD_MARGIN = 3
export ROUTED_SETUP_MARGIN = 20
export EXTRACT_TCL = $(CLUSTER_FLOW)/extract.tcl
export EXTRACT_EXE ?= openroad
export CLUSTER_PORT_DELAYS = hresetn
export CLUSTER_PORT_DELAY_CELL = HB4xp67_ASAP7_75t_R
export CLUSTER_INPUT_DELAY_PORTS = ingress*_data*
export CLUSTER_INPUT_DELAY_CELL = HB4xp67_ASAP7_75t_R
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_FINAL_REPORT_TCL = $(CLUSTER_FLOW)/final.tcl
