include $(filter-out $(MAKEFILE_LIST),tools/cluster.mk)

# metal-only change: the routed base and the patch, or a placed base for a trial
ECO_BASE ?= build/sw_cluster/results/asap7/sw_cluster/base/6_final.odb
ECO_BUILD ?= build/sw_cluster_eco
ECO_PATCH ?= $(ECO_BUILD)/patch.json
ECO_DESIGN := sw_cluster

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CLUSTER_CONFIG ?= flow/sw_cluster/config.mk
CLUSTER_SDC ?= constraints/sw_cluster.sdc
TILE_VIEWS ?= build/sw_tile/views
TILE_LEF ?= $(TILE_VIEWS)/sw_tile.lef
TILE_GDS ?= build/sw_tile/results/asap7/sw_tile/base/6_final.gds
PYTHON_EXE ?= python3
KLAYOUT_CMD ?= klayout

# settings of the flow, read from its configuration so that they are kept once
eco_setting = $(shell sed -n 's/^export $(1) *[?]*= *//p' $(2))
ECO_SETTINGS = \
  SPARE_PREFIX=$(call eco_setting,SPARE_PREFIX,$(CLUSTER_CONFIG)) \
  CLUSTER_FIRST_CHAIN=$(call eco_setting,CLUSTER_FIRST_CHAIN,$(CLUSTER_CONFIG)) \
  CLUSTER_SCAN_CHAINS=$(call eco_setting,CLUSTER_SCAN_CHAINS,$(CLUSTER_CONFIG)) \
  CLUSTER_SCAN_LENGTH=$(call eco_setting,CLUSTER_SCAN_LENGTH,$(CLUSTER_CONFIG)) \
  MIN_ROUTING_LAYER=$(call eco_setting,MIN_ROUTING_LAYER,$(CLUSTER_CONFIG)) \
  MAX_ROUTING_LAYER=$(call eco_setting,MAX_ROUTING_LAYER,$(CLUSTER_CONFIG)) \
  MIN_CLK_ROUTING_LAYER=$(call eco_setting,MIN_CLK_ROUTING_LAYER,$(PLATFORM_DIR)/config.mk) \
  EXTRACT_EXE=$(call eco_setting,EXTRACT_EXE,$(CLUSTER_CONFIG))

# the kit's views, as the flow takes them for RVT, LVT and SLVT
ECO_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
ECO_CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ECO_CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Held nets within this many microns of a violation that the held route leaves
# are routed again with it, and only when the route leaves one. A held base
# wire that runs over a spare's pins on M2 can leave two of its pins a single
# access track, where they meet end to end.
ECO_RELEASE_UM ?= 1

# hold repair with spare delay cells, margins in ps
ECO_HOLD_MARGIN ?= 5
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_CELLS ?= HB4xp67 BUFx2 INVx1

# The base is extracted the way the stage extracts its own routing, so that
# the timing before the route sees the same clock tree as the check after it.
# With the flow's own extraction of the base, hold at the response registers
# came out up to 10 ps better before the route than after it.
ECO_BASE_SPEF ?= $(ECO_BUILD)/base.spef
ECO_EXTRACT_EXE := $(call eco_setting,EXTRACT_EXE,$(CLUSTER_CONFIG))
eco_lefs = TECH_LEF=$(ECO_TECH_LEF) SC_LEF="$(firstword $(ECO_CELL_LEFS))" \
  ADDITIONAL_LEFS="$(wordlist 2,3,$(ECO_CELL_LEFS)) $(abspath $(TILE_LEF))"

# trial on a placed base
ECO_TRIAL_BASE ?= $(ECO_BASE)
ECO_MAKEFILES ?= -f Makefile

eco_stage = $(ECO_SETTINGS) ECO_RELEASE_UM=$(ECO_RELEASE_UM) ECO_BASE=$(abspath $(3)) ECO_PATCH=$(abspath $(ECO_PATCH)) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_CELLS="$(ECO_HOLD_CELLS)" \
  ECO_BASE_SPEF=$(abspath $(ECO_BASE_SPEF)) \
  ECO_RESULTS=$(abspath $(1)) ECO_TRIAL=$(2) \
  PLATFORM_DIR=$(PLATFORM_DIR) TILE_VIEWS=$(abspath $(TILE_VIEWS)) CLUSTER_SDC=$(abspath $(CLUSTER_SDC)) \
  EXTRACT_TCL=$(abspath flow/sw_cluster/extract.tcl) $(eco_lefs) \
  $(call cluster_script,flow/sw_cluster/eco.tcl,$(1)/eco.log)

ECO_SCRIPTS := flow/sw_cluster/eco.tcl flow/sw_cluster/extract.tcl $(CLUSTER_SDC) $(CLUSTER_CONFIG)

.PHONY: cluster-eco cluster-eco-trial cluster-eco-record

cluster-eco: $(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.v $(ECO_BUILD)/eco.gds

ifeq ($(abspath $(ECO_TRIAL_BASE)),$(abspath $(ECO_BASE)))
cluster-eco-trial: $(ECO_BUILD)/trial/eco_timing.rpt
else
# The routed base has nets that the clock tree and repair stages added after
# placement, so a placed base gets a patch of its own.
cluster-eco-trial:
	$(MAKE) --no-print-directory $(ECO_MAKEFILES) ECO_BASE=$(ECO_TRIAL_BASE) ECO_TRIAL_BASE=$(ECO_TRIAL_BASE) \
	  ECO_PATCH_DIR=$(ECO_BUILD)/trial/patch ECO_PATCH=$(ECO_BUILD)/trial/patch.json $(ECO_BUILD)/trial/eco_timing.rpt
endif

$(ECO_BUILD)/base.spef: $(ECO_BASE_STAMP) flow/sw_cluster/write_def.tcl flow/sw_cluster/extract.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(abspath $(ECO_BASE)) LAYOUT_DEF=$(abspath $(@D))/base_extract.def \
	  $(call cluster_script,flow/sw_cluster/write_def.tcl,$(@D)/base_def.log)
	EXTRACT_DEF=$(abspath $(@D))/base_extract.def EXTRACT_SPEF=$(abspath $@).partial PLATFORM_DIR=$(PLATFORM_DIR) $(eco_lefs) \
	  $(ECO_EXTRACT_EXE) -no_init -threads $(CLUSTER_THREADS) -exit flow/sw_cluster/extract.tcl > $(@D)/base_extract.log 2>&1
	rm $(@D)/base_extract.def
	mv $@.partial $@

# apply, route, extract and time
$(ECO_BUILD)/eco.odb: $(ECO_BASE_STAMP) $(ECO_BASE_SPEF) $(ECO_PATCH) $(ECO_SCRIPTS)
	mkdir -p $(@D)
	$(call eco_stage,$(@D),0,$(ECO_BASE))

$(ECO_BUILD)/eco_timing.rpt $(ECO_BUILD)/eco_nets.txt $(ECO_BUILD)/eco.spef: $(ECO_BUILD)/eco.odb

# trial, timed on placement and not routed (ECO_TRIAL_BASE=.../3_place.odb)
$(ECO_BUILD)/trial/eco_timing.rpt: $(ECO_TRIAL_BASE) $(ECO_PATCH) $(ECO_SCRIPTS)
	mkdir -p $(@D)
	$(call eco_stage,$(@D),1,$(ECO_TRIAL_BASE))

# DEF and netlist, written as the flow writes its own
$(ECO_BUILD)/eco.def: $(ECO_BUILD)/eco.odb flow/sw_cluster/write_def.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_DEF=$(abspath $@) $(call cluster_script,flow/sw_cluster/write_def.tcl,$(ECO_BUILD)/eco_def.log)

$(ECO_BUILD)/eco.v: $(ECO_BUILD)/eco.odb flow/common/write_netlist.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_NETLIST=$(abspath $@) $(call cluster_script,flow/common/write_netlist.tcl,$(ECO_BUILD)/eco_netlist.log)

# stream, merged with the cells' and the tile's own as the flow's last stage does
$(ECO_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TILE_LEF)
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(ECO_TECH_LEF) $(ECO_CELL_LEFS) $(TILE_LEF) --reference-dir $(@D)

$(ECO_BUILD)/eco.gds: $(ECO_BUILD)/eco.def $(ECO_BUILD)/klayout.lyt $(TILE_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT_CMD) -zz -rd design_name=$(ECO_DESIGN) -rd in_def=$(abspath $<) \
	  -rd in_files="$(ECO_CELL_GDS) $(abspath $(TILE_GDS))" -rd seal_file= -rd out_file=$(abspath $(@D))/eco_part.gds \
	  -rd tech_file=$(abspath $(ECO_BUILD)/klayout.lyt) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/eco_gds.log 2>&1
	mv $(@D)/eco_part.gds $@

# tables of the change for its run record: spares, delay spares and nets routed
ECO_RECORD_RUN ?= make cluster-release

$(ECO_BUILD)/change.rst: $(ECO_PATCH) $(ECO_BUILD)/eco_timing.rpt scripts/eco_record.py
	python3 scripts/eco_record.py --patch $(ECO_PATCH) --timing $(ECO_BUILD)/eco_timing.rpt --run "$(ECO_RECORD_RUN)" --out $@

cluster-eco-record: $(ECO_BUILD)/change.rst

# The hand-off's timing model is extracted by the layout tool, so its port arcs
# are compared with the changed top under the same extraction.
$(ECO_BUILD)/eco_layout.spef: $(ECO_BUILD)/eco.odb flow/sw_cluster/layout_spef.tcl
	LAYOUT_DB=$(abspath $<) LAYOUT_SPEF=$(abspath $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call cluster_script,flow/sw_cluster/layout_spef.tcl,$(ECO_BUILD)/eco_layout_spef.log)

# equivalence of the changed top, spares and scan chains included, with the
# patched copy's RTL, the tiles compared at their pins; the repair may take SLVT.
# The routed top is compared from a reset of both domains: from any start
# state the checker found no relation between the registers, for the base's
# routed top as well.
ECO_EQUIV := $(shell mkdir -p $(ECO_BUILD) && cd $(ECO_BUILD) && pwd -P)/equiv
ECO_EQUIV_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

.PHONY: cluster-eco-equiv

$(ECO_EQUIV)/equiv.log: CLUSTER_RTL := $(ECO_RTL)
$(ECO_EQUIV)/equiv.log: $(ECO_BUILD)/eco.v tools/cluster_eco_equiv.yaml $(ECO_SOURCE)/applied.txt
	rm -rf $(@D) && mkdir -p $(@D)/in
	cp $< $(@D)/in/net.v
	$(call cluster_equivalence,$(@D),$(ECO_EQUIV_LIBS),tools/cluster_eco_equiv.yaml) || { tail -n 5 $@; mv $@ $(@D)/equiv_failed.log; exit 1; }

cluster-eco-equiv: $(ECO_EQUIV)/equiv.log
