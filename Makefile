SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/cluster.mk
include tools/sim.mk
include flow/tile.mk

# reports on the released top
CLUSTER_REPORT_DB = $(REPORT_BUILD)/sw_cluster_eco/eco.odb
CLUSTER_REPORT_SPEF = $(REPORT_BUILD)/sw_cluster_eco/eco.spef

include flow/cluster.mk
include flow/base.mk

# Each patch in eco/ is a metal-only change, made on the routed database of
# the change before it, and the first on the base that make cluster builds.
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_BUILD ?= build/sw_cluster_eco
include flow/eco_source.mk

ECO_KEEP_TIED := $(ECO_KEEP_TIED.$(ECO_NAME))
ECO_CRITICAL := $(ECO_CRITICAL.$(ECO_NAME))
ifeq ($(words $(ECO_PATCHES)),1)
ECO_BASE := $(BASE_ODB)
ECO_BASE_PATCH :=
else
ECO_BEFORE_PATCHES := $(wordlist 2,$(words $(ECO_PATCHES)),x $(ECO_PATCHES))
ECO_BEFORE_BUILD ?= $(ECO_BUILD)/before
ECO_BASE := $(ECO_BEFORE_BUILD)/eco.odb
ECO_BASE_PATCH := $(ECO_BEFORE_BUILD)/patch.json
endif
CLUSTER_RELEASE_ODB := $(ECO_BUILD)/eco.odb
CLUSTER_RELEASE_DEF := $(ECO_BUILD)/eco.def
CLUSTER_RELEASE_GDS := $(ECO_BUILD)/eco.gds
CLUSTER_RELEASE_SPEF := $(ECO_BUILD)/eco.spef
CLUSTER_RELEASE_NETLIST := $(ECO_BUILD)/eco_full.v
CLUSTER_RELEASE_PLACE_DEF := $(BASE_PLACE_DEF)

include flow/eco_patch.mk
include flow/eco.mk

.PHONY: eco-before eco-def-check

# the change before this one, by a make of its own with the shorter chain
ifneq ($(words $(ECO_PATCHES)),1)
$(ECO_BASE) $(ECO_BASE_PATCH) &: eco-before
	@test -f $(ECO_BASE) && test -f $(ECO_BASE_PATCH)

eco-before:
	$(MAKE) --no-print-directory eco-routed ECO_PATCHES="$(ECO_BEFORE_PATCHES)" ECO_BUILD=$(ECO_BEFORE_BUILD) \
	  ECO_BEFORE_BUILD=$(ECO_BEFORE_BUILD)/before
endif

# a routed change whose DEF is checked against its digest where it has one
eco-routed: $(ECO_BUILD)/eco.odb $(ECO_PATCH) $(ECO_BUILD)/eco.def
	@if [ -n "$(ECO_DEF_SHA256.$(ECO_NAME))" ]; then $(MAKE) --no-print-directory eco-def-check; \
	else echo "digest: change $(ECO_NAME) has no committed digest, a trial"; fi

# a released change must give its DEF byte for byte
eco-def-check: $(CLUSTER_RELEASE_DEF)
	@$(call def_digest_check,$(ECO_DEF_SHA256.$(ECO_NAME)),$(CLUSTER_RELEASE_DEF),the routed top of change $(ECO_NAME))

# A later change is tried as a further patch on the released one, in a build
# folder of its own, on the released change's routed database.
ECO_LATER_PATCH ?= tests/eco/revision1.patch
ECO_LATER_BUILD ?= build/sw_cluster_eco_later

.PHONY: eco-later-trial

eco-later-trial:
	$(MAKE) --no-print-directory eco-routed ECO_PATCHES="$(ECO_PATCHES) $(ECO_LATER_PATCH)" \
	  ECO_BUILD=$(ECO_LATER_BUILD) ECO_BEFORE_BUILD=$(ECO_BUILD)

HANDOFF_FLOW ?= tile cluster-release
HANDOFF_CLUSTER_DB := $(CLUSTER_RELEASE_ODB)
HANDOFF_CLUSTER_GDS := $(CLUSTER_RELEASE_GDS)
HANDOFF_CLUSTER_SPEF := $(ECO_BUILD)/eco_layout.spef

include tools/scan.mk
include tools/xcheck.mk
include tools/flat_timing.mk
include flow/handoff.mk

SIGNOFF ?= signoff
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_ARGS ?=
SIGNOFF_OUT := build/signoff
CI_OUT := build/ci

ci-function-tile ci-function-cluster ci-function-eco: | build

build:
	mkdir -p build

.PHONY: ci-function-tile ci-function-cluster ci-function-eco eco-apply-negative
.PHONY: layout-picture tile-picture
.PHONY: cluster-release
.PHONY: all model views signoff signoff-tile signoff-cluster signoff-cluster-eco signoff-tops
.PHONY: own-checks own-checks-base own-checks-eco check-floorplan check-targets check-negative
.PHONY: ci ci-function ci-flow ci-early ci-floorplan

all: cluster-release

# release: the tile and the base, each against its digest, then the change
# The top's synthesis reads the tile's views only where they exist, so the
# tile is finished first. The base and the change's synthesis then run side by
# side.
cluster-release:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory -j 2 cluster eco-synth
	$(MAKE) --no-print-directory base-def-check
	$(MAKE) --no-print-directory cluster-eco eco-def-check $(CLUSTER_RELEASE_NETLIST) $(ECO_BUILD)/eco_layout.spef

# The change's own netlist leaves out the scan outputs, which the scan and
# flat timing checks need.
$(CLUSTER_RELEASE_NETLIST): $(CLUSTER_RELEASE_ODB) flow/common/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ LAYOUT_SCAN_OUTPUTS=keep \
		$(call cluster_script,flow/common/write_netlist.tcl,$(ECO_BUILD)/eco_full_netlist.log)

model:
	$(MAKE) -C model/murphi

# full sign-off of the three configurations, the tile first because the tops read its run
SIGNOFF_JOBS ?= 8
SIGNOFF_TOP_JOBS ?= 6

signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/sw_tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/sw_tile

signoff-cluster: cluster-release
	$(SIGNOFF) run signoff/sw_cluster.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/sw_cluster

signoff-cluster-eco: cluster-release
	$(SIGNOFF) run signoff/sw_cluster_eco.toml -j $(SIGNOFF_TOP_JOBS) $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/sw_cluster_eco

# The two tops share no build folder, so they are judged side by side.
signoff-tops:
	$(MAKE) --no-print-directory -k -j 2 signoff-cluster signoff-cluster-eco

# The top is synthesized against the tile's timing views, so each step is a
# make of its own, which reads the views that the step before it wrote. The
# tile's sign-off runs beside the build of the base and the change. The flat
# timing of a sign-off reads both levels' sign-off netlists and extractions;
# run alone, it reads the tile flow's and the top's.
SIGNOFF_FLAT_TIMING = --tile-signoff $(SIGNOFF_OUT)/sw_tile --cluster-signoff $(SIGNOFF_OUT)/sw_cluster \
	--reference $(SIGNOFF_OUT)/sw_cluster/timing
SIGNOFF_FLAT_TIMING_ECO = --tile-signoff $(SIGNOFF_OUT)/sw_tile --cluster-signoff $(SIGNOFF_OUT)/sw_cluster_eco \
	--reference $(SIGNOFF_OUT)/sw_cluster_eco/timing

signoff:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory -j 2 signoff-tile cluster-release
	$(MAKE) --no-print-directory signoff-tops
	$(MAKE) --no-print-directory own-checks FLAT_TIMING_OPTIONS="$(SIGNOFF_FLAT_TIMING)" \
	  ECO_FLAT_TIMING_OPTIONS="$(SIGNOFF_FLAT_TIMING_ECO)"

# the project's own checks of what sign-off does not measure, on both tops
# The change moves no cell, so the two tops share the base's placement.
own-checks: own-checks-base own-checks-eco

own-checks-base: check-floorplan check-targets scan xcheck flat-timing

ECO_FLAT_TIMING_OPTIONS ?= --cluster-netlist $(CLUSTER_RELEASE_NETLIST) --cluster-spef $(CLUSTER_RELEASE_SPEF) \
	--reference $(SIGNOFF_OUT)/sw_cluster_eco/timing
ECO_CHECKS := build/checks_eco

own-checks-eco: cluster-release
	$(MAKE) --no-print-directory check-targets scan-cluster xcheck flat-timing \
	  CHECK_TARGETS_DEF=$(CLUSTER_RELEASE_DEF) CHECKS_DIR=$(ECO_CHECKS) \
	  SCAN_DIR=$(ECO_CHECKS)/scan SCAN_CLUSTER_NETLIST=$(CLUSTER_RELEASE_NETLIST) \
	  XCHECK_DIR=$(ECO_CHECKS)/xcheck XCHECK_DESIGN=designs/sw_cluster_eco.json \
	  FLAT_TIMING_DIR=$(ECO_CHECKS)/flat_timing FLAT_TIMING_OPTIONS="$(ECO_FLAT_TIMING_OPTIONS)"

check-floorplan: tile-place $(BASE_PLACE_DEF)
	python3 scripts/check_floorplan.py --level sw_tile --def build/sw_tile/place.def --config flow/sw_tile/config.mk
	python3 scripts/check_floorplan.py --level sw_cluster --def $(BASE_PLACE_DEF) --config flow/sw_cluster/config.mk

CHECK_TARGETS_DEF ?= $(BASE_DEF)
CHECKS_DIR ?= build/checks

check-targets: $(CHECK_TARGETS_DEF) $(TILE_BUILD)/final.def
	mkdir -p $(CHECKS_DIR)
	python3 scripts/check_targets.py --tile-def build/sw_tile/final.def --cluster-def $(CHECK_TARGETS_DEF) --summary $(CHECKS_DIR)/targets.rst

# on the released top: its placement is the base's, its layout the change's
check-negative:
	python3 tests/check_floorplan_negative.py --cluster-def $(CLUSTER_RELEASE_PLACE_DEF)
	python3 tests/check_targets_negative.py --cluster-def $(CLUSTER_RELEASE_DEF)
	python3 tests/scan_shift_negative.py --cluster-netlist $(CLUSTER_RELEASE_NETLIST)
	python3 tests/xcheck_negative.py
	python3 tests/flat_timing_negative.py --options "$(ECO_FLAT_TIMING_OPTIONS)"
	python3 tests/unit_size_negative.py
	python3 tests/liberty_check_negative.py
	python3 tests/eco_patch_negative.py
	python3 tests/eco_apply_negative.py

eco-apply-negative:
	python3 tests/eco_apply_negative.py

# the README's picture of the routed cluster, 0.6 um a pixel
layout-picture: cluster-release
	LAYOUT_DEF=$(CLUSTER_RELEASE_DEF) LAYOUT_PICTURE=doc/layout.png TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
		PICTURE_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -exit flow/sw_cluster/picture.tcl > build/layout_picture.log 2>&1

# the specification's picture of the routed tile, 800 pixels wide
TILE_PICTURE_DEF := $(TILE_BUILD)/final.def

tile-picture: $(TILE_PICTURE_DEF)
	LAYOUT_DEF=$(TILE_PICTURE_DEF) LAYOUT_PICTURE=doc/tile.png PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -threads 4 -exit flow/sw_tile/picture.tcl > build/tile_picture.log 2>&1

# continuous integration: function of the base and of the change, the patch's
# negative cases, the tile flow to global placement with its equivalence
# check, early constraint checks, and the floorplan rules
ci: ci-function ci-flow ci-early ci-floorplan

ci-function: ci-function-tile ci-function-cluster ci-function-eco eco-apply-negative

ci-function-tile:
	$(SIGNOFF) run signoff/sw_tile.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function

# The benches are one source, and their builds must not run side by side.
ci-function-cluster: | ci-function-tile
	$(SIGNOFF) run signoff/sw_cluster.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cluster_function

ci-function-eco: eco-source | ci-function-cluster
	$(SIGNOFF) run signoff/sw_cluster_eco.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/eco_function

ci-flow: tile-place tile-place-checks tile-place-equivalence

ci-early: tile-place cluster-synth
	$(SIGNOFF) run signoff/sw_tile.toml --early build/sw_tile/place.def --out $(CI_OUT)/tile_early
	$(SIGNOFF) run signoff/sw_cluster.toml --early build/sw_cluster/synth/sw_cluster.v --out $(CI_OUT)/cluster_early

ci-floorplan: tile-place
	python3 scripts/check_floorplan.py --level sw_tile --def build/sw_tile/place.def --config flow/sw_tile/config.mk
	python3 tests/check_floorplan_negative.py sw_tile
