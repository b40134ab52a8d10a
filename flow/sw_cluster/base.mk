# signed-off layout of both levels that the release's metal-only change is made on
CLUSTER_BASE_COMMIT ?= 8d884c57d9c513d29603d6c007759e79c5f2e686
