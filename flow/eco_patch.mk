# metal-only change of the top: netlist and DEF of the routed base, then the patch onto its spares

ECO_BASE ?= build/sw_cluster/results/asap7/sw_cluster/base/6_final.odb
ECO_BUILD ?= build/sw_cluster_eco
ECO_PATCH ?= $(ECO_BUILD)/patch.json
ECO_PATCH_DIR ?= $(ECO_BUILD)/patch
ECO_NEW_NETLIST ?= $(CLUSTER_BUILD)/synth/sw_cluster.v
ECO_LIBERTY ?= $(PLATFORM_DIR)/lib/NLDM $(TILE_LIB_SLOW)
ECO_KEEP_TIED ?= u_ahb.hrdata[7:0]
ECO_CRITICAL ?= u_ahb.hresp u_ahb.hreadyout u_ahb.id_pending
ECO_PATCH_OPTIONS ?=
# the patch that made the base, where the base is itself a metal change
ECO_BASE_PATCH ?=

.PHONY: eco-patch eco-patch-negative ECO_FORCE

# The base's own make runs on every call, so the stages on it follow its
# content, not its date.
STAMP ?= python3 scripts/stamp.py
ECO_BASE_STAMP := $(ECO_PATCH_DIR)/base.stamp

$(ECO_BASE_STAMP): $(ECO_BASE) ECO_FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(ECO_BASE)

ECO_FORCE:

# the scan outputs are left out, as in the equivalence copy, because the comparison holds scan_en low
$(ECO_PATCH_DIR)/base.v: $(ECO_BASE_STAMP) flow/common/write_netlist.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(abspath $(ECO_BASE)) LAYOUT_NETLIST=$(abspath $@) \
		$(call cluster_script,flow/common/write_netlist.tcl,$(ECO_PATCH_DIR)/base_netlist.log)

$(ECO_PATCH_DIR)/base.def: $(ECO_BASE_STAMP) flow/sw_cluster/write_def.tcl
	mkdir -p $(@D)
	LAYOUT_DB=$(abspath $(ECO_BASE)) LAYOUT_DEF=$(abspath $@) \
		$(call cluster_script,flow/sw_cluster/write_def.tcl,$(ECO_PATCH_DIR)/base_def.log)

# the patch's settings, so that a new setting alone finds the patch again
$(ECO_PATCH_DIR)/options.stamp: ECO_FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --value "$(ECO_KEEP_TIED)" --value "$(ECO_CRITICAL)" --value "$(ECO_PATCH_OPTIONS)" --value "$(ECO_LIBERTY)"

$(ECO_PATCH): $(ECO_PATCH_DIR)/base.v $(ECO_PATCH_DIR)/base.def $(ECO_NEW_NETLIST) scripts/eco_patch.py $(ECO_BASE_PATCH) \
    $(ECO_PATCH_DIR)/options.stamp
	python3 scripts/eco_patch.py --base-netlist $(ECO_PATCH_DIR)/base.v --def $(ECO_PATCH_DIR)/base.def \
		--new-netlist $(ECO_NEW_NETLIST) --liberty $(ECO_LIBERTY) --lef $(PLATFORM_DIR)/lef $(TILE_LEF) \
		$(addprefix --keep-tied ,$(ECO_KEEP_TIED)) $(addprefix --critical ,$(ECO_CRITICAL)) $(addprefix --base-patch ,$(ECO_BASE_PATCH)) $(ECO_PATCH_OPTIONS) \
		--work $(ECO_PATCH_DIR)/work --patched-netlist $(ECO_PATCH_DIR)/patched.v --report $(ECO_PATCH_DIR)/patch.rst \
		--out $@.partial > $(ECO_PATCH_DIR)/patch.log 2>&1 || { tail -n 5 $(ECO_PATCH_DIR)/patch.log; exit 1; }
	mv $@.partial $@

eco-patch: $(ECO_PATCH)

eco-patch-negative:
	python3 tests/eco_patch_negative.py
