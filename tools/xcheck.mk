# four-state run of the cluster RTL from an unknown start, in poppy

XCHECK_DIR ?= build/xcheck
XCHECK_SEED ?= 1
XCHECK_THREADS ?= 4
XCHECK_PLUSARGS ?=
XCHECK_DESIGN ?= designs/sw_cluster.json
XCHECK_SIMULATOR ?= poppy sim --top sw_xcheck_tb --seed $(XCHECK_SEED) --threads $(XCHECK_THREADS) \
	--cache $(XCHECK_DIR)/poppy-cache -f

.PHONY: xcheck

xcheck:
	@XCHECK_SIMULATOR="$(XCHECK_SIMULATOR)" python3 scripts/xcheck --design $(XCHECK_DESIGN) --work $(XCHECK_DIR) $(XCHECK_PLUSARGS)
