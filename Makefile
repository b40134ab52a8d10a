SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include tools/cluster.mk
include tools/sim.mk
include flow/tile.mk
include flow/cluster.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff
CI_OUT := build/ci

.PHONY: all model views signoff signoff-tile signoff-cluster own-checks ci ci-function ci-flow ci-early ci-floorplan

all: tile-views cluster

model:
	$(MAKE) -C model/murphi

# full sign-off of both levels, the tile first because the top reads its run
signoff-tile: tile-final tile-views
	$(SIGNOFF) run signoff/sw_tile.toml -j 8 --out $(SIGNOFF_OUT)/sw_tile

signoff-cluster: cluster-gds
	$(SIGNOFF) run signoff/sw_cluster.toml -j 8 --out $(SIGNOFF_OUT)/sw_cluster

signoff: signoff-tile signoff-cluster own-checks

# continuous integration: function, the tile flow to global placement with
# its equivalence check, early constraint checks, and the floorplan rules
ci: ci-function ci-flow ci-early ci-floorplan

ci-function:
	$(SIGNOFF) run signoff/sw_tile.toml --only lock,design,bench,mutants --out $(CI_OUT)/tile_function
	$(SIGNOFF) run signoff/sw_cluster.toml --only lock,design,bench,mutants --out $(CI_OUT)/cluster_function

ci-flow: tile-place tile-equivalence

ci-early: tile-place cluster-synth
	$(SIGNOFF) run signoff/sw_tile.toml --early build/sw_tile/place.def --out $(CI_OUT)/tile_early
	$(SIGNOFF) run signoff/sw_cluster.toml --early build/sw_cluster/synth/sw_cluster.v --out $(CI_OUT)/cluster_early

ci-floorplan: tile-place
	python3 scripts/check_floorplan.py --level sw_tile --def build/sw_tile/place.def --config flow/sw_tile/config.mk
