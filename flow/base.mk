# The base is the frozen design of this checkout, built by make cluster, and
# every metal change is made on its routed database.
include flow/sw_cluster/release.mk

BASE_ODB := $(CLUSTER_RESULTS)/6_final.odb
BASE_DEF := $(CLUSTER_BUILD)/final.def
BASE_PLACE_DEF := $(CLUSTER_BUILD)/place.def
BASE_TILE_DEF := $(TILE_BUILD)/final.def

.PHONY: cluster-base base-def-check

cluster-base: cluster

# sha256 of a routed DEF against its committed digest: $(call def_digest_check,DIGEST,DEF,WHAT)
# An empty digest fails, so that the check never passes unread.
def_digest_check = \
	if [ -z "$(strip $(1))" ]; then echo "digest: no digest given for $(3) ($(2))"; exit 1; fi; \
	seen=$$(sha256sum $(2) | cut -d ' ' -f 1); \
	if [ "$$seen" != "$(strip $(1))" ]; then \
		echo "digest: $(2) is not $(3)"; \
		echo "digest: sha256 $$seen, expected $(strip $(1))"; \
		exit 1; \
	fi; \
	echo "digest: $(2) equal to $(3) (sha256 $(strip $(1)))"

# the rebuilt base must be the signed-off one, byte for byte
base-def-check: $(BASE_DEF) $(BASE_TILE_DEF)
	@$(call def_digest_check,$(CLUSTER_BASE_DEF_SHA256),$(BASE_DEF),the signed-off base's top)
	@$(call def_digest_check,$(CLUSTER_BASE_TILE_DEF_SHA256),$(BASE_TILE_DEF),the signed-off base's tile)
