include $(filter-out $(MAKEFILE_LIST),tools/handoff.mk)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TILE_RESULTS := build/sw_tile/results/asap7/sw_tile/base
HANDOFF_CLUSTER_RESULTS := build/sw_cluster/results/asap7/sw_cluster/base
HANDOFF_TILE_VIEWS := build/sw_tile/views

# The flows' own targets come first. With HANDOFF_FLOW empty the views are
# taken from the databases as they stand, and no stage is run again.
HANDOFF_FLOW ?= tile-views cluster-gds

.PHONY: handoff handoff-views handoff-bank-map handoff-check

handoff: handoff-views handoff-bank-map handoff-check

# cluster views, one session a corner and one a mode
handoff-views: $(HANDOFF_FLOW)
	mkdir -p $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
		VIEW_CORNER=$$corner LAYOUT_DB=$(HANDOFF_CLUSTER_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_DIR) \
		TILE_VIEWS=$(HANDOFF_TILE_VIEWS) CLUSTER_SDC=constraints/sw_cluster.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call handoff_script,flow/sw_cluster/views.tcl,$(HANDOFF_LOGS)/views_$$corner.log) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		VIEW_MODE=$$mode LAYOUT_DB=$(HANDOFF_CLUSTER_RESULTS)/6_final.odb VIEW_DIR=$(HANDOFF_DIR) \
		TILE_VIEWS=$(HANDOFF_TILE_VIEWS) CLUSTER_SDC=constraints/sw_cluster.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call handoff_script,flow/sw_cluster/views.tcl,$(HANDOFF_LOGS)/sdc_$$mode.log) || exit 1; \
	done
	cp $(HANDOFF_CLUSTER_RESULTS)/6_final.gds $(HANDOFF_DIR)/sw_cluster.gds
	cp $(HANDOFF_TILE_VIEWS)/sw_tile.v $(HANDOFF_DIR)/sw_tile.v
	for corner in $(HANDOFF_CORNERS); do \
		cp $(HANDOFF_TILE_VIEWS)/sw_tile_$$corner.spef $(HANDOFF_DIR)/sw_tile_$$corner.spef || exit 1; \
	done
	cp doc/pin_order.csv $(HANDOFF_DIR)/pin_order.csv

# bank map of the routed tile
handoff-bank-map: $(HANDOFF_FLOW)
	mkdir -p $(HANDOFF_LOGS)
	READ_CYCLE_COMMAND="$(read_cycle_session)" python3 scripts/bank_map.py \
		--db $(HANDOFF_TILE_RESULTS)/6_final.odb --spef $(HANDOFF_TILE_RESULTS)/6_final.spef \
		--sdc constraints/sw_tile.sdc --platform $(PLATFORM_DIR) --work $(HANDOFF_LOGS)/bank_map \
		--rst doc/bank_map.rst
	cp doc/bank_map.rst $(HANDOFF_DIR)/bank_map.rst

# read-back of every view in the open tools
define handoff_lef_check
read_lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $(HANDOFF_DIR)/sw_cluster.lef
set master [[ord::get_db] findMaster sw_cluster]
if {$$master eq "NULL"} { error "sw_cluster.lef has no macro sw_cluster" }
set signals 0
set supplies 0
foreach term [$$master getMTerms] {
  if {[$$term getSigType] in {POWER GROUND}} { incr supplies } else { incr signals }
  if {![llength [$$term getMPins]]} { error "pin [$$term getName] has no shape" }
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "lef: %s %.3f x %.3f um, %d signal pins, %d supply pins, %d obstructions" [$$master getName] \
  [expr {[$$master getWidth] / double($$dbu)}] [expr {[$$master getHeight] / double($$dbu)}] \
  $$signals $$supplies [llength [$$master getObstructions]]]
if {$$signals != $$::env(HANDOFF_PORTS) || $$supplies < 2} { error "lef pins do not match the netlist's $$::env(HANDOFF_PORTS) ports" }
endef

define handoff_timing_check
# Outputs that drive nothing (open tile edges, spare adder outputs) have no
# parasitics, so only a driver with a load counts as unannotated.
proc check_annotation {design} {
  with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set missing {}
  foreach line [split $$report \n] {
    set name [string trim $$line]
    if {$$name eq "" || [string match Found* $$name]} {
      continue
    }
    set pin [get_pins -quiet $$name]
    if {[llength $$pin]} {
      set net [get_nets -quiet -of_objects $$pin]
    } else {
      set net [get_nets -quiet $$name]
    }
    if {![llength $$net] || $$net eq "NULL"} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $$net -filter "direction == input"]] || [llength [get_ports -quiet [get_name $$net]]]} {
      lappend missing $$name
    }
  }
  puts "spef $$design: [llength $$missing] loaded drivers without parasitics"
  if {[llength $$missing]} {
    error "$$design drivers without parasitics: [lrange $$missing 0 9]"
  }
}

set cell_libs {}
foreach flavor {R L SL} {
  lappend cell_libs {*}[lsort [glob $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$${flavor}VT_SS_nldm_2\[0-2\]*.lib*]]
}
foreach lib $$cell_libs { read_liberty $$lib }
read_liberty $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
read_liberty $(HANDOFF_TILE_VIEWS)/sw_tile_slow.lib

# cluster netlist, parasitics and constraints by mode
read_verilog $(HANDOFF_DIR)/sw_cluster.v
link_design sw_cluster
puts "netlist: sw_cluster [llength [get_ports *]] ports, [llength [get_cells -filter ref_name==sw_tile *]] tiles"
foreach mode {$(HANDOFF_MODES)} {
  read_sdc $(HANDOFF_DIR)/sw_cluster_$$mode.sdc
  puts "sdc $$mode: clock [get_property [get_clocks clk] period]"
}
foreach corner {$(HANDOFF_CORNERS)} {
  read_spef $(HANDOFF_DIR)/sw_cluster_$$corner.spef
  check_annotation "sw_cluster $$corner"
}

# timing models
set ports [llength [get_ports *]]
foreach corner {$(HANDOFF_CORNERS)} {
  read_liberty $(HANDOFF_DIR)/sw_cluster_$$corner.lib
  set model [get_lib_cells sw_cluster_$$corner/sw_cluster]
  set pins [llength [get_lib_pins -of_objects $$model]]
  puts "liberty $$corner: [get_name $$model] $$pins pins"
  if {$$pins < $$ports} { error "sw_cluster_$$corner.lib has $$pins pins for $$ports ports" }
}

# tile netlist and parasitics
read_verilog $(HANDOFF_DIR)/sw_tile.v
link_design sw_tile
foreach corner {$(HANDOFF_CORNERS)} {
  read_spef $(HANDOFF_DIR)/sw_tile_$$corner.spef
  check_annotation "sw_tile $$corner"
}
endef

handoff-check: handoff-views handoff-bank-map
	$(file > $(HANDOFF_LOGS)/check_lef.tcl,$(handoff_lef_check))
	$(file > $(HANDOFF_LOGS)/check_timing.tcl,$(handoff_timing_check))
	sta -no_init -exit $(HANDOFF_LOGS)/check_timing.tcl > $(HANDOFF_LOGS)/check_timing.log 2>&1
	grep -E "^(netlist|sdc|spef|liberty)" $(HANDOFF_LOGS)/check_timing.log
	HANDOFF_PORTS=$$(grep -m1 "^netlist" $(HANDOFF_LOGS)/check_timing.log | awk '{print $$3}') \
		openroad -no_init -exit $(HANDOFF_LOGS)/check_lef.tcl > $(HANDOFF_LOGS)/check_lef.log 2>&1
	grep "^lef" $(HANDOFF_LOGS)/check_lef.log
	python3 -c "import klayout.db as db, sys; layout = db.Layout(); layout.read(sys.argv[1]); \
		top = layout.top_cell(); tile = layout.cell('sw_tile'); \
		tiles = [i for i in top.each_inst() if i.cell.name == 'sw_tile']; \
		print(f'gds: top {top.name}, {len(tiles)} sw_tile, {len(layout.top_cells())} top cells'); \
		sys.exit(top.name != 'sw_cluster' or len(tiles) != int(sys.argv[2]) or tile.bbox().empty())" \
		$(HANDOFF_DIR)/sw_cluster.gds $$(grep -m1 "^netlist" $(HANDOFF_LOGS)/check_timing.log | awk '{print $$5}')
