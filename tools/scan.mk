# scan shift simulation of the routed netlists in poppy

SCAN_DIR ?= build/scan
SCAN_TILE_NETLIST ?= build/sw_tile/results/asap7/sw_tile/base/6_final.v
SCAN_CLUSTER_NETLIST ?= build/sw_cluster/results/asap7/sw_cluster/base/6_final.v
SCAN_MODELS ?= tb/cells/ICGx1_ASAP7_75t_R.sv tb/fakeram7_128x64.sv
SCAN_THREADS ?= 4
SCAN_SIMULATOR ?= poppy

# $(call scan_shift,LEVEL,NETLIST,MORE_OPTIONS)
scan_shift = python3 scripts/scan_shift.py prepare --level $(1) --netlist $(2) $(3) \
		--work $(SCAN_DIR)/$(1) $(addprefix --model ,$(SCAN_MODELS)) && \
	{ $(SCAN_SIMULATOR) sim -f $(SCAN_DIR)/$(1)/files.f --top scan_shift_tb --threads $(SCAN_THREADS) \
		--cache $(SCAN_DIR)/$(1)/poppy-cache \
		+stimulus=$(SCAN_DIR)/$(1)/stimulus.txt +response=$(SCAN_DIR)/$(1)/response.txt \
		> $(SCAN_DIR)/$(1)/simulation.log 2>&1 || { tail -n 20 $(SCAN_DIR)/$(1)/simulation.log; exit 1; }; } && \
	python3 scripts/scan_shift.py check --work $(SCAN_DIR)/$(1)

.PHONY: scan scan-tile scan-cluster

scan: scan-tile scan-cluster

scan-tile:
	@$(call scan_shift,sw_tile,$(SCAN_TILE_NETLIST))

scan-cluster:
	@$(call scan_shift,sw_cluster,$(SCAN_CLUSTER_NETLIST),--tile-netlist $(SCAN_TILE_NETLIST))
