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

# The released top is the routed top of the base commit with the metal-only
# change that this checkout's RTL needs. The top's own layout flow stays as
# make cluster, which builds a new base.
ECO_BASE := $(BASE_ODB)
ECO_BASE_PATCH := $(BASE_PATCH)
ECO_NEW_NETLIST := $(CLUSTER_BUILD)/synth/sw_cluster.v
ECO_BUILD := build/sw_cluster_eco
CLUSTER_RELEASE_ODB := $(ECO_BUILD)/eco.odb
CLUSTER_RELEASE_DEF := $(ECO_BUILD)/eco.def
CLUSTER_RELEASE_GDS := $(ECO_BUILD)/eco.gds
CLUSTER_RELEASE_SPEF := $(ECO_BUILD)/eco.spef
CLUSTER_RELEASE_NETLIST := $(ECO_BUILD)/eco_full.v
CLUSTER_RELEASE_PLACE_DEF := $(BASE_PLACE_DEF)

include flow/eco_patch.mk
include flow/eco.mk

SCAN_CLUSTER_NETLIST := $(CLUSTER_RELEASE_NETLIST)
FLAT_TIMING_OPTIONS ?= --cluster-netlist $(CLUSTER_RELEASE_NETLIST) --cluster-spef $(CLUSTER_RELEASE_SPEF)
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

ci-function-tile ci-function-cluster: | build

build:
	mkdir -p build

.PHONY: ci-function-tile ci-function-cluster
.PHONY: layout-picture tile-picture
.PHONY: cluster-release
.PHONY: all model views signoff signoff-tile signoff-cluster own-checks check-floorplan check-targets check-negative ci ci-function ci-flow ci-early ci-floorplan

all: cluster-release

# release top
# The tile and the base clone are built first and side by side, since the
# top's synthesis reads the tile's views. The tile must then equal the base's.
# With the base's own RTL there is nothing to patch, and the patch step would
# fail only after both builds, so the run stops at once.
RELEASE_JOBS ?= 2

cluster-release:
	@if git diff --quiet $(CLUSTER_BASE_COMMIT) -- $(CLUSTER_RTL) 2> /dev/null; then \
		echo "release: the RTL equals that of the base commit $(CLUSTER_BASE_COMMIT), so there is no metal-only change to make"; \
		echo "release: make cluster-base builds the base alone"; \
		exit 1; \
	fi
	$(MAKE) --no-print-directory -j $(RELEASE_JOBS) tile cluster-base
	$(MAKE) --no-print-directory base-tile-check base-def-check
	$(MAKE) --no-print-directory cluster-eco $(CLUSTER_RELEASE_NETLIST) $(ECO_BUILD)/eco_layout.spef

# The change's own netlist leaves out the scan outputs, which the scan and
# flat timing checks need.
$(CLUSTER_RELEASE_NETLIST): $(CLUSTER_RELEASE_ODB) flow/common/write_netlist.tcl
	LAYOUT_DB=$< LAYOUT_NETLIST=$@ LAYOUT_SCAN_OUTPUTS=keep \
		$(call cluster_script,flow/common/write_netlist.tcl,$(ECO_BUILD)/eco_full_netlist.log)

model:
	$(MAKE) -C model/murphi

# full sign-off of both levels, the tile first because the top reads its run
signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/sw_tile.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/sw_tile

# the top's sign-off reads the tile's
signoff-cluster: cluster-release
	$(SIGNOFF) run signoff/sw_cluster.toml -j 8 $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/sw_cluster

# The top is synthesized against the tile's timing views, so each step is a
# make of its own, which reads the views that the step before it wrote. The
# tile's sign-off runs beside the base and the change of the top. The flat
# timing of a sign-off reads both levels' sign-off netlists and extractions;
# run alone, it reads the tile flow's and the change's.
SIGNOFF_FLAT_TIMING := --tile-signoff $(SIGNOFF_OUT)/sw_tile --cluster-signoff $(SIGNOFF_OUT)/sw_cluster

signoff:
	$(MAKE) --no-print-directory tile-final tile-views
	$(MAKE) --no-print-directory -j 2 signoff-tile cluster-release
	$(MAKE) --no-print-directory signoff-cluster
	$(MAKE) --no-print-directory own-checks FLAT_TIMING_OPTIONS="$(SIGNOFF_FLAT_TIMING)"

# the project's own checks of what sign-off does not measure
# The change moves no cell, so the top's placement is the base's.
check-floorplan: tile-place $(CLUSTER_RELEASE_PLACE_DEF)
	python3 scripts/check_floorplan.py --level sw_tile --def build/sw_tile/place.def --config flow/sw_tile/config.mk
	python3 scripts/check_floorplan.py --level sw_cluster --def $(CLUSTER_RELEASE_PLACE_DEF) --config flow/sw_cluster/config.mk

check-targets: cluster-release
	mkdir -p build/checks
	python3 scripts/check_targets.py --tile-def build/sw_tile/final.def --cluster-def $(CLUSTER_RELEASE_DEF) --summary build/checks/targets.rst

# on the released top: its placement is the base's, its layout the change's
check-negative:
	python3 tests/check_floorplan_negative.py --cluster-def $(CLUSTER_RELEASE_PLACE_DEF)
	python3 tests/check_targets_negative.py --cluster-def $(CLUSTER_RELEASE_DEF)
	python3 tests/scan_shift_negative.py --cluster-netlist $(CLUSTER_RELEASE_NETLIST)
	python3 tests/xcheck_negative.py
	python3 tests/flat_timing_negative.py --options "$(FLAT_TIMING_OPTIONS)"
	python3 tests/unit_size_negative.py
	python3 tests/liberty_check_negative.py
	python3 tests/eco_patch_negative.py

own-checks: check-floorplan check-targets scan xcheck flat-timing

# the README's picture of the routed cluster, 0.6 um a pixel
layout-picture: cluster-release
	LAYOUT_DEF=$(CLUSTER_RELEASE_DEF) LAYOUT_PICTURE=doc/layout.png TILE_LEF=$(TILE_LEF) PLATFORM_DIR=$(PLATFORM_DIR) \
		PICTURE_RESOLUTION=0.6 QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -exit flow/sw_cluster/picture.tcl > build/layout_picture.log 2>&1

# the specification's picture of the routed tile, 800 pixels wide
TILE_PICTURE_DEF := $(TILE_BUILD)/final.def

tile-picture: $(TILE_PICTURE_DEF)
	LAYOUT_DEF=$(TILE_PICTURE_DEF) LAYOUT_PICTURE=doc/tile.png PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_WIDTH=800 \
		QT_QPA_PLATFORM=offscreen $(LAYOUT_VIEWER) -no_init -threads 4 -exit flow/sw_tile/picture.tcl > build/tile_picture.log 2>&1

# continuous integration: function, the tile flow to global placement with
# its equivalence check, early constraint checks, and the floorplan rules
ci: ci-function ci-flow ci-early ci-floorplan

ci-function: ci-function-tile ci-function-cluster

ci-function-tile:
	$(SIGNOFF) run signoff/sw_tile.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/tile_function

# The two benches are one source, and their builds must not run side by side.
ci-function-cluster: | ci-function-tile
	$(SIGNOFF) run signoff/sw_cluster.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/cluster_function

ci-flow: tile-place tile-place-checks tile-place-equivalence

ci-early: tile-place cluster-synth
	$(SIGNOFF) run signoff/sw_tile.toml --early build/sw_tile/place.def --out $(CI_OUT)/tile_early
	$(SIGNOFF) run signoff/sw_cluster.toml --early build/sw_cluster/synth/sw_cluster.v --out $(CI_OUT)/cluster_early

ci-floorplan: tile-place
	python3 scripts/check_floorplan.py --level sw_tile --def build/sw_tile/place.def --config flow/sw_tile/config.mk
	python3 tests/check_floorplan_negative.py sw_tile
