# The patched copy of a metal change: the frozen design's sources under the
# change's build folder with every patch of the chain applied in order, and
# its synthesis. Set ECO_BUILD and ECO_PATCHES before this file.

ECO_SOURCE := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_NAME := $(basename $(notdir $(lastword $(ECO_PATCHES))))
ECO_FROZEN_SOURCES := $(sort $(shell find rtl tb model tests/cases -type f))
ECO_RTL := $(addprefix $(ECO_SOURCE)/,$(CLUSTER_RTL))
ECO_NEW_NETLIST := $(ECO_BUILD)/synth/sw_cluster.v

ifeq ($(strip $(ECO_PATCHES)),)
$(error no metal change: eco/ holds no patch, and ECO_PATCHES is empty)
endif

.PHONY: eco-source eco-synth ECO_SOURCE_FORCE

$(ECO_STAMPS)/source: ECO_SOURCE_FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ --value "$(ECO_PATCHES)" $(ECO_PATCHES) $(ECO_FROZEN_SOURCES) scripts/eco_apply.py

# A patch that does not apply exactly, with no offset or fuzz, stops here.
$(ECO_SOURCE)/applied.txt: $(ECO_STAMPS)/source
	python3 scripts/eco_apply.py --dest $(ECO_SOURCE) --manifest $@.partial $(ECO_PATCHES)
	mv $@.partial $@

eco-source: $(ECO_SOURCE)/applied.txt

# synthesis of the patched copy, against the same tile views as the base's
$(ECO_STAMPS)/synth: $(ECO_SOURCE)/applied.txt ECO_SOURCE_FORCE
	@$(STAMP) $@ $(ECO_RTL) $(CLUSTER_SDC) tools/synth_cluster.tcl $(CLUSTER_SYNTH_TILE_LIB)

$(ECO_NEW_NETLIST): $(ECO_STAMPS)/synth
	mkdir -p $(@D)
	$(call cluster_synthesis,$(@D),$(ECO_BUILD)/synth.log,$(CLUSTER_SYNTH_TILE_LIB),$(ECO_RTL))

eco-synth: $(ECO_NEW_NETLIST)

ECO_SOURCE_FORCE:
