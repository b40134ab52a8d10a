# Include after flow/tile.mk, whose routed tile the check compares.
include flow/sw_cluster/base.mk

BASE_DIR := build/base
BASE_STAMPS := $(BASE_DIR)/stamps
BASE_CHECKOUT := $(BASE_DIR)/checkout
BASE_BUILD := $(BASE_CHECKOUT)/build
# The base's top is either a new layout (make cluster at the base commit) or
# itself a metal change on an earlier base (make cluster-release there).
ifeq ($(CLUSTER_BASE_KIND),layout)
BASE_RESULTS := $(BASE_BUILD)/sw_cluster/results/asap7/sw_cluster/base
BASE_ODB := $(BASE_RESULTS)/6_final.odb
BASE_SPEF := $(BASE_RESULTS)/6_final.spef
BASE_GDS := $(BASE_RESULTS)/6_final.gds
BASE_DEF := $(BASE_BUILD)/sw_cluster/final.def
BASE_PLACE_DEF := $(BASE_BUILD)/sw_cluster/place.def
BASE_TARGETS := cluster cluster-place
BASE_PATCH :=
else ifeq ($(CLUSTER_BASE_KIND),change)
# The earlier base's placement is the placement of every later change; a
# chain of more than two changes is not provided for.
BASE_ODB := $(BASE_BUILD)/sw_cluster_eco/eco.odb
BASE_SPEF := $(BASE_BUILD)/sw_cluster_eco/eco.spef
BASE_GDS := $(BASE_BUILD)/sw_cluster_eco/eco.gds
BASE_DEF := $(BASE_BUILD)/sw_cluster_eco/eco.def
BASE_PLACE_DEF := $(BASE_BUILD)/base/checkout/build/sw_cluster/place.def
BASE_TARGETS := cluster-release
# the earlier change's patch names the registers that it made from spare flops
BASE_PATCH := $(BASE_BUILD)/sw_cluster_eco/patch.json
else
$(error CLUSTER_BASE_KIND is '$(CLUSTER_BASE_KIND)', and must be layout or change)
endif
BASE_TILE_DEF := $(BASE_BUILD)/sw_tile/final.def
BASE_OUTPUTS := $(BASE_ODB) $(BASE_SPEF) $(BASE_GDS) $(BASE_DEF) $(BASE_PLACE_DEF) $(BASE_TILE_DEF) $(BASE_PATCH)

.PHONY: cluster-base base-tile-check base-def-check BASE_FORCE

cluster-base: $(BASE_OUTPUTS)

# base commit, by its full hash
# A shallow clone holds only the last commits, and the base is then missing.
$(BASE_STAMPS)/commit: BASE_FORCE
	@commit=$$(git rev-parse --verify --quiet '$(CLUSTER_BASE_COMMIT)^{commit}') || { \
		echo "base: commit $(CLUSTER_BASE_COMMIT) (CLUSTER_BASE_COMMIT) is not in the history of this checkout"; \
		if [ "$$(git rev-parse --is-shallow-repository)" = true ]; then \
			echo "base: this is a shallow clone; fetch the full history (git fetch --unshallow) and run again"; \
		fi; \
		exit 1; }; \
	$(STAMP) $@ --value $$commit

# clean clone at the base commit, made again only when the commit changes
# The clone is taken from this checkout's own repository, never from a remote,
# and its build folder goes with it, so that no stage of another commit is kept.
$(BASE_CHECKOUT)/Makefile: $(BASE_STAMPS)/commit
	rm -rf $(BASE_CHECKOUT)
	git clone --quiet --no-checkout "$$(git rev-parse --path-format=absolute --git-common-dir)" $(BASE_CHECKOUT)
	git -C $(BASE_CHECKOUT) checkout --quiet --detach $$(git rev-parse '$(CLUSTER_BASE_COMMIT)^{commit}')
	@echo "base: $(BASE_CHECKOUT) checked out at $$(git -C $(BASE_CHECKOUT) rev-parse --short HEAD)"

# both levels in the clone, by its own makefile
# The tile is finished in a make of its own before the top, because the top's
# synthesis reads the tile's views only where they exist.
$(BASE_OUTPUTS) &: $(BASE_CHECKOUT)/Makefile BASE_FORCE
	$(MAKE) -C $(BASE_CHECKOUT) -j 1 tile-final tile-views
	$(MAKE) -C $(BASE_CHECKOUT) -j 1 $(BASE_TARGETS)

# the tile of this checkout must be the base's
base-tile-check: $(TILE_BUILD)/final.def $(BASE_TILE_DEF)
	@cmp -s $(TILE_BUILD)/final.def $(BASE_TILE_DEF) || { \
		echo "base: the routed tile of this checkout differs from that of commit $(CLUSTER_BASE_COMMIT)"; \
		echo "base: cmp $(TILE_BUILD)/final.def $(BASE_TILE_DEF)"; \
		exit 1; }
	@echo "base: tile final.def equal to that of commit $(CLUSTER_BASE_COMMIT)"

# the rebuilt base must be the signed-off one, byte for byte
# An empty digest fails, so that the check never passes unread.
base-def-check: $(BASE_DEF) $(BASE_TILE_DEF)
	@for pair in "$(CLUSTER_BASE_DEF_SHA256) $(BASE_DEF)" "$(CLUSTER_BASE_TILE_DEF_SHA256) $(BASE_TILE_DEF)"; do \
		set -- $$pair; \
		if [ $$# -ne 2 ]; then echo "base: no digest given for the base's routed DEF ($$*)"; exit 1; fi; \
		seen=$$(sha256sum "$$2" | cut -d ' ' -f 1); \
		if [ "$$seen" != "$$1" ]; then \
			echo "base: $$2 is not the signed-off base of commit $(CLUSTER_BASE_COMMIT)"; \
			echo "base: sha256 $$seen, expected $$1"; \
			exit 1; \
		fi; \
		echo "base: $$2 equal to the signed-off base (sha256 $$1)"; \
	done

BASE_FORCE:
