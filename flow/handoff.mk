include $(filter-out $(MAKEFILE_LIST),tools/handoff.mk)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_DIR := build/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TILE_RESULTS := build/sw_tile/results/asap7/sw_tile/base
HANDOFF_CLUSTER_RESULTS := build/sw_cluster/results/asap7/sw_cluster/base
HANDOFF_CLUSTER_DB ?= $(HANDOFF_CLUSTER_RESULTS)/6_final.odb
HANDOFF_CLUSTER_GDS ?= $(HANDOFF_CLUSTER_RESULTS)/6_final.gds
HANDOFF_CLUSTER_SPEF ?= $(HANDOFF_CLUSTER_RESULTS)/6_final.spef
HANDOFF_TILE_VIEWS := build/sw_tile/views

HANDOFF_TILE_MODELS := sw_tile.lef $(foreach corner,$(HANDOFF_CORNERS),sw_tile_$(corner).lib)
HANDOFF_TILE_COPIES := sw_tile.v $(foreach corner,$(HANDOFF_CORNERS),sw_tile_$(corner).spef)
HANDOFF_BANK_MAP_DOC := doc/bank_map.rst

# Every valid and ready input is compared, a sample of the other ports beside
# them. The session fails the check when an input that is not listed reaches a
# full adder, because the model leaves out the adders' carry-to-sum arcs.
HANDOFF_CHANNELS := $(foreach k,0 1 2 3,$(foreach network,vector scalar,$(k)_$(network)))
HANDOFF_LIBERTY_PORTS := $(foreach channel,$(HANDOFF_CHANNELS),ingress$(channel)_valid egress$(channel)_ready) \
	ingress2_vector_data[77] egress3_vector_data[5] egress0_vector_valid ingress1_vector_ready \
	ingress0_scalar_data[3] egress2_scalar_data[9] egress0_scalar_valid ingress1_scalar_ready \
	haddr[7] hwrite hresetn hresp hrdata[16] hreadyout
HANDOFF_LIBERTY_TOLERANCE := 2.0

# ports compared but not held to the tolerance; the check fails when one of
# them no longer needs it
HANDOFF_LIBERTY_WAIVED :=

# The flows' own targets come first. With HANDOFF_FLOW empty the views are
# taken from the databases as they stand, and no stage is run again.
HANDOFF_FLOW ?= tile-views cluster-gds

.PHONY: handoff handoff-views handoff-bank-map handoff-check handoff-liberty-check

handoff: handoff-views handoff-bank-map handoff-check handoff-liberty-check

# cluster views, one session a corner and one a mode
handoff-views: $(HANDOFF_FLOW)
	mkdir -p $(HANDOFF_LOGS)
	for view in $(HANDOFF_TILE_MODELS) $(HANDOFF_TILE_COPIES); do \
		test $(HANDOFF_TILE_VIEWS)/$$view -nt $(HANDOFF_TILE_RESULTS)/6_final.odb || \
			{ echo "handoff: tile view $$view is missing or older than the routed tile"; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
		VIEW_CORNER=$$corner LAYOUT_DB=$(HANDOFF_CLUSTER_DB) VIEW_DIR=$(HANDOFF_DIR) \
		TILE_VIEWS=$(HANDOFF_TILE_VIEWS) CLUSTER_SDC=constraints/sw_cluster.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call handoff_script,flow/sw_cluster/views.tcl,$(HANDOFF_LOGS)/views_$$corner.log) || exit 1; \
	done
	for mode in $(HANDOFF_MODES); do \
		VIEW_MODE=$$mode LAYOUT_DB=$(HANDOFF_CLUSTER_DB) VIEW_DIR=$(HANDOFF_DIR) \
		TILE_VIEWS=$(HANDOFF_TILE_VIEWS) CLUSTER_SDC=constraints/sw_cluster.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call handoff_script,flow/sw_cluster/views.tcl,$(HANDOFF_LOGS)/sdc_$$mode.log) || exit 1; \
	done
	cp $(HANDOFF_CLUSTER_GDS) $(HANDOFF_DIR)/sw_cluster.gds
	for view in $(HANDOFF_TILE_COPIES); do \
		cp $(HANDOFF_TILE_VIEWS)/$$view $(HANDOFF_DIR)/$$view || exit 1; \
	done
	cp doc/pin_order.csv $(HANDOFF_DIR)/pin_order.csv

# bank map of the routed tile
handoff-bank-map: $(HANDOFF_FLOW)
	mkdir -p $(HANDOFF_LOGS)
	READ_CYCLE_COMMAND="$(read_cycle_session)" python3 scripts/bank_map.py \
		--db $(HANDOFF_TILE_RESULTS)/6_final.odb --spef $(HANDOFF_TILE_RESULTS)/6_final.spef \
		--sdc constraints/sw_tile.sdc --platform $(PLATFORM_DIR) --work $(HANDOFF_LOGS)/bank_map \
		--rst $(HANDOFF_DIR)/bank_map.rst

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

# south-edge pin order against the abstract's pins
set south {}
foreach term [$$master getMTerms] {
  if {[$$term getSigType] ni {POWER GROUND} && [[$$term getBBox] yMin] == 0} {
    lappend south [$$term getName]
  }
}
set order [open $(HANDOFF_DIR)/pin_order.csv]
set previous {}
set rows 0
foreach line [split [read $$order] \n] {
  if {$$line eq "" || [string match #* $$line] || [string match index,* $$line]} {
    continue
  }
  lassign [split $$line ,] index channel slot name direction
  set term [$$master findMTerm $$name]
  if {$$index != $$rows || $$term eq "NULL"} {
    error "pin order row $$rows ($$line) is out of sequence or names no pin of the abstract"
  }
  if {$$name ni $$south || [string tolower [$$term getIoType]] ne $$direction} {
    error "$$name is not a south-edge $$direction in the abstract"
  }
  set box [$$term getBBox]
  set x [expr {([$$box xMin] + [$$box xMax]) / 2}]
  if {$$previous ne "" && $$x <= $$previous} {
    error "$$name is not east of the pin before it in the order"
  }
  set previous $$x
  incr rows
}
close $$order
puts "pin order: $$rows rows, west to east along the south edge, [llength $$south] south pins in the abstract"
if {$$rows != [llength $$south]} { error "the order has $$rows pins and the abstract's south edge [llength $$south]" }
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
puts "netlist: sw_tile [llength [get_ports *]] ports, [llength [get_cells -filter ref_name==fakeram7_128x64 *]] macros"
foreach corner {$(HANDOFF_CORNERS)} {
  read_spef $(HANDOFF_DIR)/sw_tile_$$corner.spef
  check_annotation "sw_tile $$corner"
}
endef

handoff-check: handoff-views handoff-bank-map
	$(file > $(HANDOFF_LOGS)/check_lef.tcl,$(handoff_lef_check))
	$(file > $(HANDOFF_LOGS)/check_timing.tcl,$(handoff_timing_check))
	sta -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_LOGS)/check_timing.tcl > $(HANDOFF_LOGS)/check_timing.log 2>&1
	grep -E "^(netlist|sdc|spef|liberty)" $(HANDOFF_LOGS)/check_timing.log
	HANDOFF_PORTS=$$(grep -m1 "^netlist" $(HANDOFF_LOGS)/check_timing.log | awk '{print $$3}') \
		openroad -no_init -threads $(HANDOFF_THREADS) -exit $(HANDOFF_LOGS)/check_lef.tcl > $(HANDOFF_LOGS)/check_lef.log 2>&1
	grep -E "^(lef|pin order)" $(HANDOFF_LOGS)/check_lef.log
	python3 scripts/check_handoff.py gds --gds $(HANDOFF_DIR)/sw_cluster.gds \
		--tiles $$(grep -m1 "^netlist: sw_cluster" $(HANDOFF_LOGS)/check_timing.log | awk '{print $$5}') \
		--macros $$(grep -m1 "^netlist: sw_tile" $(HANDOFF_LOGS)/check_timing.log | awk '{print $$5}')
	python3 scripts/check_handoff.py bank-map --bank-map $(HANDOFF_DIR)/bank_map.rst --netlist $(HANDOFF_DIR)/sw_tile.v
	$(if $(HANDOFF_BANK_MAP_DOC),cp $(HANDOFF_DIR)/bank_map.rst $(HANDOFF_BANK_MAP_DOC))

# each corner's model against the routed top
handoff-liberty-check: handoff-views
	mkdir -p $(HANDOFF_LOGS)
	for corner in $(HANDOFF_CORNERS); do \
		VIEW_CORNER=$$corner PORT_TIMING_PORTS="$(HANDOFF_LIBERTY_PORTS)" PORT_TIMING_RESULTS=$(HANDOFF_LOGS)/port_timing_$$corner.tsv \
		LAYOUT_DB=$(HANDOFF_CLUSTER_DB) LAYOUT_SPEF=$(HANDOFF_CLUSTER_SPEF) VIEW_DIR=$(HANDOFF_LOGS) \
		TILE_VIEWS=$(HANDOFF_TILE_VIEWS) CLUSTER_SDC=constraints/sw_cluster.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
		$(call handoff_script,flow/sw_cluster/views.tcl,$(HANDOFF_LOGS)/port_timing_$$corner.log) || exit 1; \
	done
	python3 scripts/liberty_check.py --tolerance $(HANDOFF_LIBERTY_TOLERANCE) --rst $(HANDOFF_DIR)/liberty_check.rst \
		$(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_DIR)/sw_cluster_$(corner).lib $(HANDOFF_LOGS)/port_timing_$(corner).tsv) \
		$(foreach port,$(HANDOFF_LIBERTY_WAIVED),--waive '$(port)') $(foreach port,$(HANDOFF_LIBERTY_PORTS),'$(port)')
