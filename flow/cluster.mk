include $(filter-out $(MAKEFILE_LIST),tools/cluster.mk)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CLUSTER_BUILD := $(CURDIR)/build/sw_cluster
CLUSTER_CONFIG := flow/sw_cluster/config.mk
CLUSTER_RESULTS := $(CLUSTER_BUILD)/results/asap7/sw_cluster/base
CLUSTER_STAMPS := $(CLUSTER_BUILD)/stamps
CLUSTER_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/sw_cluster.json'))['files']))")
CLUSTER_SDC := constraints/sw_cluster.sdc
CLUSTER_LAYOUT_SCRIPTS := $(CLUSTER_CONFIG) $(addprefix flow/sw_cluster/,floorplan.tcl pins.tcl tapcell.tcl pdn.tcl scan.tcl)
STAMP := python3 scripts/stamp.py
LAYOUT_VIEWER ?= openroad

# tile views, from the tile's routed database
TILE_VIEWS ?= build/sw_tile/views
TILE_LEF ?= $(TILE_VIEWS)/sw_tile.lef
TILE_LIB_SLOW ?= $(TILE_VIEWS)/sw_tile_slow.lib
TILE_LIB_TYPICAL ?= $(TILE_VIEWS)/sw_tile_typical.lib
TILE_LIB_FAST ?= $(TILE_VIEWS)/sw_tile_fast.lib
TILE_GDS ?= build/sw_tile/results/asap7/sw_tile/base/6_final.gds

.PHONY: cluster-clock-report cluster cluster-synth cluster-floorplan cluster-place cluster-equiv cluster-cts cluster-route cluster-final cluster-gds cluster-reports CLUSTER_FORCE

cluster: cluster-final cluster-gds

# south pin order
$(CLUSTER_STAMPS)/pins: CLUSTER_FORCE
	@$(STAMP) $@ scripts/pin_order.py

$(CLUSTER_BUILD)/south_pins.tcl: $(CLUSTER_STAMPS)/pins
	python3 scripts/pin_order.py --csv doc/pin_order.csv --tcl $@

# synthesis
# Before the tile has views, its instances stay black boxes without timing,
# which suffices for the early constraint checks.
CLUSTER_SYNTH_TILE_LIB = $(wildcard $(TILE_LIB_SLOW))

$(CLUSTER_STAMPS)/synth: CLUSTER_FORCE
	@$(STAMP) $@ $(CLUSTER_RTL) $(CLUSTER_SDC) tools/synth_cluster.tcl $(CLUSTER_SYNTH_TILE_LIB)

$(CLUSTER_BUILD)/synth/sw_cluster.v: $(CLUSTER_STAMPS)/synth
	mkdir -p $(@D)
	$(call cluster_synthesis,$(@D),$(CLUSTER_BUILD)/synth.log,$(CLUSTER_SYNTH_TILE_LIB))

$(CLUSTER_STAMPS)/synth_db: $(CLUSTER_BUILD)/synth/sw_cluster.v CLUSTER_FORCE
	@$(STAMP) $@ $< $(CLUSTER_SDC) $(CLUSTER_CONFIG) $(TILE_LEF) $(TILE_LIB_SLOW) $(TILE_LIB_TYPICAL) $(TILE_LIB_FAST)

$(CLUSTER_RESULTS)/1_synth.odb: $(CLUSTER_STAMPS)/synth_db
	mkdir -p $(@D)
	cp $(CLUSTER_BUILD)/synth/sw_cluster.v $(@D)/1_2_yosys.v
	cp $(CLUSTER_SDC) $(@D)/1_2_yosys.sdc
	$(call cluster_flow,do-1_synth)

cluster-synth: $(CLUSTER_BUILD)/synth/sw_cluster.v

# floorplan, tiles, pins and power grid
$(CLUSTER_STAMPS)/floorplan: $(CLUSTER_STAMPS)/synth_db $(CLUSTER_STAMPS)/pins CLUSTER_FORCE
	@$(STAMP) $@ $(CLUSTER_STAMPS)/synth_db $(CLUSTER_STAMPS)/pins $(CLUSTER_LAYOUT_SCRIPTS)

$(CLUSTER_RESULTS)/2_floorplan.odb: $(CLUSTER_STAMPS)/floorplan | $(CLUSTER_RESULTS)/1_synth.odb $(CLUSTER_BUILD)/south_pins.tcl
	$(call cluster_flow,clean_floorplan do-floorplan)

cluster-floorplan: $(CLUSTER_RESULTS)/2_floorplan.odb

# placement
$(CLUSTER_STAMPS)/place: $(CLUSTER_STAMPS)/floorplan CLUSTER_FORCE
	@$(STAMP) $@ $< $(CLUSTER_CONFIG) flow/sw_cluster/scan.tcl flow/sw_cluster/global_place.tcl flow/sw_cluster/place_repair.tcl flow/common/spares.tcl

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_STAMPS)/place | $(CLUSTER_RESULTS)/2_floorplan.odb
	$(call cluster_flow,clean_place do-place)

$(CLUSTER_BUILD)/place.def: $(CLUSTER_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call cluster_script,flow/sw_cluster/write_def.tcl,$(CLUSTER_BUILD)/place_def.log)

cluster-place: $(CLUSTER_BUILD)/place.def

# equivalence of the placed netlist, scan chains included, with the RTL
CLUSTER_EQUIV := $(shell mkdir -p $(CLUSTER_BUILD) && cd $(CLUSTER_BUILD) && pwd -P)/equiv
CLUSTER_EQUIV_LIBS := $(foreach vt,RVT LVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

$(CLUSTER_EQUIV)/equiv.log: $(CLUSTER_RESULTS)/3_place.odb tools/cluster_equiv.yaml
	mkdir -p $(@D)/in
	LAYOUT_DB=$< LAYOUT_NETLIST=$(@D)/in/net.v $(call cluster_script,flow/common/write_netlist.tcl,$(@D)/netlist.log)
	$(call cluster_equivalence,$(@D),$(CLUSTER_EQUIV_LIBS))

cluster-equiv: $(CLUSTER_EQUIV)/equiv.log

# clock tree
$(CLUSTER_STAMPS)/cts: $(CLUSTER_STAMPS)/place CLUSTER_FORCE
	@$(STAMP) $@ $< $(CLUSTER_CONFIG) $(addprefix flow/sw_cluster/,cts_prepare.tcl clock_cells.tcl clock_trunk.tcl clock_balance.tcl cts.tcl scan_order.tcl) \
	  $(foreach corner,slow typical fast,$(TILE_VIEWS)/sw_tile_$(corner).insertion)

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_STAMPS)/cts | $(CLUSTER_RESULTS)/3_place.odb
	$(call cluster_flow,clean_cts do-cts)

cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb

# routing
$(CLUSTER_STAMPS)/route: $(CLUSTER_STAMPS)/cts CLUSTER_FORCE
	@$(STAMP) $@ $< $(CLUSTER_CONFIG) $(addprefix flow/sw_cluster/,clock_cells.tcl clock_balance.tcl route_repair.tcl route_hold.tcl extract.tcl)

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_STAMPS)/route | $(CLUSTER_RESULTS)/4_cts.odb
	$(call cluster_flow,clean_route do-route)

cluster-route: $(CLUSTER_RESULTS)/5_route.odb

# fill, final report and stream
$(CLUSTER_STAMPS)/final: $(CLUSTER_STAMPS)/route CLUSTER_FORCE
	@$(STAMP) $@ $< $(CLUSTER_CONFIG) flow/sw_cluster/final.tcl

$(CLUSTER_RESULTS)/6_final.odb: $(CLUSTER_STAMPS)/final | $(CLUSTER_RESULTS)/5_route.odb
	$(call cluster_flow,clean_finish do-finish)

$(CLUSTER_BUILD)/final.def: $(CLUSTER_RESULTS)/6_final.odb flow/sw_cluster/write_def.tcl
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call cluster_script,flow/sw_cluster/write_def.tcl,$(CLUSTER_BUILD)/final_def.log)

cluster-final: $(CLUSTER_BUILD)/final.def

# stream, merged with the tile's own
# The merge names the tile's GDS by a relative path, which make tells apart
# from the tile flow's own target, so the two are tied here.
$(TILE_GDS): $(TILE_RESULTS)/6_final.gds

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.odb $(TILE_GDS)
	$(call cluster_flow,do-gds)

cluster-gds: $(CLUSTER_RESULTS)/6_final.gds

# placed timing in both modes, the strip's fill and a picture of the placed cluster
$(CLUSTER_BUILD)/place_timing_%.rpt: $(CLUSTER_RESULTS)/3_place.odb $(CLUSTER_SDC)
	SIGNOFF_MODE=$* LAYOUT_DB=$< CLUSTER_SDC=$(CLUSTER_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  TILE_LIB_SLOW=$(TILE_LIB_SLOW) TILE_LIB_FAST=$(TILE_LIB_FAST) \
	  $(call cluster_script,flow/sw_cluster/report_place.tcl,$@)

$(CLUSTER_BUILD)/place.png: $(CLUSTER_BUILD)/place.def
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  $(LAYOUT_VIEWER) -no_init -exit flow/sw_cluster/picture.tcl > $(CLUSTER_BUILD)/place_picture.log 2>&1

cluster-reports: $(CLUSTER_BUILD)/place_timing_func.rpt $(CLUSTER_BUILD)/place_timing_shift.rpt $(CLUSTER_BUILD)/place.png

CLUSTER_FORCE:

# reports on a routed build, this checkout's own unless REPORT_BUILD names another
REPORT_BUILD ?= build
CLUSTER_REPORT_DIR ?= $(REPORT_BUILD)/sw_cluster
CLUSTER_REPORT_RESULTS = $(REPORT_BUILD)/sw_cluster/results/asap7/sw_cluster/base
CLUSTER_REPORT_VIEWS ?= $(REPORT_BUILD)/sw_tile/views
CLUSTER_REPORT_DB ?= $(CLUSTER_REPORT_RESULTS)/6_final.odb
CLUSTER_REPORT_SPEF ?= $(CLUSTER_REPORT_RESULTS)/6_final.spef
CLUSTER_POWER_SPEF ?= $(CLUSTER_REPORT_SPEF)
CLUSTER_CLOCK_SPEF ?= $(CLUSTER_REPORT_SPEF)
CLUSTER_ACTIVITY ?= $(REPORT_BUILD)/signoff/sw_cluster/activity/activity.tcl

.PHONY: cluster-cell-report cluster-power-report

# clock arrival, hold-path skew by unit and hold cells by the ends they join
$(CLUSTER_REPORT_DIR)/clock_report_%.rpt: $(CLUSTER_REPORT_DB) $(CLUSTER_CLOCK_SPEF) \
    flow/sw_cluster/clock_report.tcl flow/sw_cluster/hold_ends.tcl flow/sw_tile/views.tcl
	REPORT_CORNER=$* LAYOUT_DB=$< LAYOUT_SPEF=$(CLUSTER_CLOCK_SPEF) CLUSTER_SDC=$(CLUSTER_SDC) \
	  TILE_VIEWS=$(CLUSTER_REPORT_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call cluster_script,flow/sw_cluster/clock_report.tcl,$@.log) && mv $@.log $@

cluster-clock-report: $(foreach corner,slow typical fast,$(CLUSTER_REPORT_DIR)/clock_report_$(corner).rpt)

# placed cells by kind against the synthesized netlist
cluster-cell-report: $(REPORT_BUILD)/sw_cluster/synth/sw_cluster.v $(CLUSTER_REPORT_DB)
	SYNTH_NETLIST=$< LAYOUT_DB=$(CLUSTER_REPORT_DB) \
	  $(call cluster_script,flow/sw_cluster/cell_report.tcl,$(CLUSTER_REPORT_DIR)/cell_report.rpt.log)
	mv $(CLUSTER_REPORT_DIR)/cell_report.rpt.log $(CLUSTER_REPORT_DIR)/cell_report.rpt

# workload power of the top's own cells at TT, with the sign-off's activity
cluster-power-report: $(CLUSTER_REPORT_DB) $(CLUSTER_POWER_SPEF) $(CLUSTER_ACTIVITY)
	POWER_ACTIVITY=$(CLUSTER_ACTIVITY) LAYOUT_DB=$< LAYOUT_SPEF=$(CLUSTER_POWER_SPEF) \
	  CLUSTER_SDC=$(CLUSTER_SDC) TILE_VIEWS=$(CLUSTER_REPORT_VIEWS) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call cluster_script,flow/sw_cluster/power_report.tcl,$(CLUSTER_REPORT_DIR)/power_report.rpt.log)
	mv $(CLUSTER_REPORT_DIR)/power_report.rpt.log $(CLUSTER_REPORT_DIR)/power_report.rpt
