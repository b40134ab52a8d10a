TILE_BUILD := $(CURDIR)/build/sw_tile
TILE_CONFIG := flow/sw_tile/config.mk
TILE_RESULTS := $(TILE_BUILD)/results/asap7/sw_tile/base
TILE_STAMPS := $(TILE_BUILD)/stamps
TILE_RTL := rtl/common/sw_pkg.sv rtl/common/sw_clock_gate.sv $(sort $(wildcard rtl/tile/*.sv))
TILE_SDC := constraints/sw_tile.sdc
STAMP := python3 scripts/stamp.py
LAYOUT_VIEWER ?= openroad

.PHONY: tile tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-reports tile-equivalence FORCE

tile: tile-final tile-views

# synthesis
$(TILE_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(TILE_RTL) $(TILE_SDC) tools/synth_tile.tcl

$(TILE_BUILD)/synth/sw_tile.v: $(TILE_STAMPS)/synth
	mkdir -p $(TILE_BUILD)/synth
	$(call synthesize_tile,$(TILE_BUILD)/synth,$(TILE_BUILD)/synth.log)

tile-synth: $(TILE_BUILD)/synth/sw_tile.v

# floorplan, macros, pins, grid and scan swap
$(TILE_STAMPS)/floorplan: $(TILE_BUILD)/synth/sw_tile.v FORCE
	@$(STAMP) $@ $< $(TILE_SDC) $(TILE_CONFIG) \
		$(addprefix flow/sw_tile/,floorplan.tcl macros.tcl pins.tcl pdn.tcl scan.tcl)

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD),clean_floorplan do-yosys do-1_synth do-floorplan)

tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb

# placement, chain stitching and setup repair
$(TILE_STAMPS)/place: $(TILE_STAMPS)/floorplan FORCE
	@$(STAMP) $@ $< $(TILE_CONFIG) $(addprefix flow/sw_tile/,scan.tcl global_place.tcl place_repair.tcl) flow/common/spares.tcl

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place | $(TILE_RESULTS)/2_floorplan.odb
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD),clean_place do-place)

$(TILE_BUILD)/place.def: $(TILE_RESULTS)/3_place.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call layout_script,flow/sw_tile/export_def.tcl,$(TILE_BUILD)/place_def.log)

tile-place: $(TILE_BUILD)/place.def

# clock tree
$(TILE_STAMPS)/cts: $(TILE_STAMPS)/place FORCE
	@$(STAMP) $@ $< $(TILE_CONFIG) flow/sw_tile/cts.tcl

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts | $(TILE_RESULTS)/3_place.odb
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD),clean_cts do-cts)

tile-cts: $(TILE_RESULTS)/4_cts.odb

# routing and threshold recovery
$(TILE_STAMPS)/route: $(TILE_STAMPS)/cts FORCE
	@$(STAMP) $@ $< $(TILE_CONFIG) flow/sw_tile/leakage.tcl

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route | $(TILE_RESULTS)/4_cts.odb
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD),clean_route do-route)

tile-route: $(TILE_RESULTS)/5_route.odb

# fill, final report, GDS
$(TILE_STAMPS)/final: $(TILE_STAMPS)/route FORCE
	@$(STAMP) $@ $< $(TILE_CONFIG)

$(TILE_RESULTS)/6_final.odb: $(TILE_STAMPS)/final | $(TILE_RESULTS)/5_route.odb
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD),clean_finish do-finish)

$(TILE_BUILD)/final.def: $(TILE_RESULTS)/6_final.odb
	LAYOUT_DB=$< LAYOUT_DEF=$@ $(call layout_script,flow/sw_tile/export_def.tcl,$(TILE_BUILD)/final_def.log)

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/6_final.odb
	$(call layout_flow,$(TILE_CONFIG),$(TILE_BUILD),do-gds)

tile-final: $(TILE_BUILD)/final.def $(TILE_RESULTS)/6_final.gds

# hand-off views: LEF, Liberty by corner, netlist, SPEF and SDC
$(TILE_STAMPS)/views: $(TILE_STAMPS)/final FORCE
	@$(STAMP) $@ $< flow/sw_tile/views.tcl $(TILE_SDC)

$(TILE_BUILD)/views/sw_tile.lef: $(TILE_STAMPS)/views | $(TILE_RESULTS)/6_final.odb
	mkdir -p $(TILE_BUILD)/views
	for corner in slow typical fast; do \
		VIEW_CORNER=$$corner LAYOUT_DB=$(TILE_RESULTS)/6_final.odb VIEW_DIR=$(TILE_BUILD)/views TILE_SDC=$(TILE_SDC) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,flow/sw_tile/views.tcl,$(TILE_BUILD)/views_$$corner.log) || exit 1; \
	done

tile-views: $(TILE_BUILD)/views/sw_tile.lef

# equivalence of the synthesized netlist with the RTL
TILE_CHECK_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

$(TILE_BUILD)/equivalence.ok: $(TILE_BUILD)/synth/sw_tile.v
	$(call equivalence_check,$(realpath build)/sw_tile/equivalence,sw_tile,$<,$(TILE_BUILD)/synth/stages,$(TILE_CHECK_LIBS),$(TILE_RTL))
	touch $@

tile-equivalence: $(TILE_BUILD)/equivalence.ok

# timing of each saved stage in both modes at the slow corner
$(TILE_BUILD)/place_timing_%.rpt: $(TILE_RESULTS)/3_place.odb $(TILE_SDC)
	SIGNOFF_MODE=$* LAYOUT_DB=$< TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call layout_script,flow/sw_tile/report_timing.tcl,$@)

$(TILE_BUILD)/cts_timing_%.rpt: $(TILE_RESULTS)/4_cts.odb $(TILE_SDC)
	SIGNOFF_MODE=$* CLOCK_TREE_BUILT=1 LAYOUT_DB=$< TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call layout_script,flow/sw_tile/report_timing.tcl,$@)

$(TILE_BUILD)/final_timing_%.rpt: $(TILE_RESULTS)/6_final.odb $(TILE_SDC)
	SIGNOFF_MODE=$* CLOCK_TREE_BUILT=1 LAYOUT_DB=$< LAYOUT_SPEF=$(TILE_RESULTS)/6_final.spef TILE_SDC=$(TILE_SDC) \
		PLATFORM_DIR=$(PLATFORM_DIR) $(call layout_script,flow/sw_tile/report_timing.tcl,$@)

# picture of the placed tile
$(TILE_BUILD)/place.png: $(TILE_BUILD)/place.def
	LAYOUT_DEF=$< LAYOUT_PICTURE=$@ PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
		$(LAYOUT_VIEWER) -no_init -exit flow/sw_tile/picture.tcl > $(TILE_BUILD)/place_picture.log 2>&1

tile-reports: $(foreach stage,place cts final,$(foreach mode,func shift,$(TILE_BUILD)/$(stage)_timing_$(mode).rpt)) \
	$(TILE_BUILD)/place.png

FORCE:

# placement gate for CI: constraints that match nothing or leave an endpoint
# free, illegal macros and unconnected supplies fail the flow
$(TILE_BUILD)/place_checks_%.log: $(TILE_RESULTS)/3_place.odb $(TILE_SDC) flow/common/place_checks.tcl
	SIGNOFF_MODE=$* LAYOUT_DB=$< CHECK_SDC=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) EXTRA_LIBERTY="" \
		MACRO_ORIENTATIONS="R0 MY" $(call layout_script,flow/common/place_checks.tcl,$@.tmp) || (grep -v '^\[INFO' $@.tmp | tail -n 20; exit 1)
	@if grep -i 'not found\|matches nothing\|no objects\|STA-.*ignored' $@.tmp; then echo "constraints of mode $* name objects that do not exist"; exit 1; fi
	mv $@.tmp $@

tile-place-checks: $(TILE_BUILD)/place_checks_func.log $(TILE_BUILD)/place_checks_shift.log

# equivalence of the placed netlist, scan chains included, with the RTL
$(TILE_BUILD)/place_equivalence.ok: $(TILE_RESULTS)/3_place.odb $(TILE_BUILD)/synth/sw_tile.v
	mkdir -p $(TILE_BUILD)/place_netlist
	LAYOUT_DB=$< LAYOUT_NETLIST=$(TILE_BUILD)/place_netlist/sw_tile.v \
		$(call layout_script,flow/common/write_netlist.tcl,$(TILE_BUILD)/place_netlist/write.log)
	$(call equivalence_check,$(realpath build)/sw_tile/place_equivalence,sw_tile,$(TILE_BUILD)/place_netlist/sw_tile.v,$(TILE_BUILD)/synth/stages,$(TILE_PLACE_LIBS),$(TILE_RTL),--remove-port scan_out)
	touch $@

tile-place-equivalence: $(TILE_BUILD)/place_equivalence.ok

.PHONY: tile-place-checks tile-place-equivalence

# placement repair may use SLVT as well
TILE_PLACE_LIBS = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*) \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# reports on a routed build, this checkout's own unless REPORT_BUILD names another
REPORT_BUILD ?= build
TILE_REPORT_DIR ?= $(REPORT_BUILD)/sw_tile
TILE_REPORT_RESULTS = $(REPORT_BUILD)/sw_tile/results/asap7/sw_tile/base
TILE_POWER_SPEF ?= $(TILE_REPORT_RESULTS)/6_final.spef
TILE_ACTIVITY ?= $(REPORT_BUILD)/signoff/sw_tile/activity/activity.tcl

.PHONY: tile-cell-report tile-power-report

# placed cells by kind against the synthesized netlist
tile-cell-report: $(REPORT_BUILD)/sw_tile/synth/sw_tile.v $(TILE_REPORT_RESULTS)/6_final.odb
	SYNTH_NETLIST=$< LAYOUT_DB=$(TILE_REPORT_RESULTS)/6_final.odb \
		$(call layout_script,flow/sw_tile/cell_report.tcl,$(TILE_REPORT_DIR)/cell_report.rpt.log)
	mv $(TILE_REPORT_DIR)/cell_report.rpt.log $(TILE_REPORT_DIR)/cell_report.rpt

# workload power of the tile at TT, with the sign-off's activity
tile-power-report: $(TILE_REPORT_RESULTS)/6_final.odb $(TILE_POWER_SPEF) $(TILE_ACTIVITY)
	POWER_ACTIVITY=$(TILE_ACTIVITY) LAYOUT_DB=$< LAYOUT_SPEF=$(TILE_POWER_SPEF) \
		TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call layout_script,flow/sw_tile/power_report.tcl,$(TILE_REPORT_DIR)/power_report.rpt.log)
	mv $(TILE_REPORT_DIR)/power_report.rpt.log $(TILE_REPORT_DIR)/power_report.rpt
