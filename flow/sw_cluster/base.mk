# signed-off layout of both levels that the release's metal-only change is made on
CLUSTER_BASE_COMMIT ?= 8d884c57d9c513d29603d6c007759e79c5f2e686
# layout: the base commit's top is a new layout; change: it is a metal change
# on a base of its own, and its make cluster-release rebuilds it
CLUSTER_BASE_KIND ?= layout

# sha256 of the base's routed DEF, top and tile
# The DEF of the base's release run was not kept. These digests are of a
# rebuild of the base from nothing at 9927714, whose sign-off figures (cell
# area, wire length, setup and hold at every corner, synthesized cells)
# equal the base's record to the last digit.
CLUSTER_BASE_DEF_SHA256 ?= f3258c1298cfd2246a20050aca41b3dfd27bb3816d3ebe2131d1e7a6f347651f
CLUSTER_BASE_TILE_DEF_SHA256 ?= aab78347849909f8ac33d9c57dd13cfd2fe35224e9bbcfbbb4bc13ca0a0d8e10
