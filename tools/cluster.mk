# cluster top level: synthesis, layout and equivalence, four threads a run
SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
CLUSTER_THREADS ?= 4

# synthesis with the tile as a black box: $(call cluster_synthesis,OUT_DIR,LOG,TILE_LIB[,RTL])
cluster_synthesis = CLUSTER_RTL="$(or $(4),$(CLUSTER_RTL))" CLUSTER_SDC=$(CLUSTER_SDC) TILE_LIB=$(3) \
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(CLUSTER_THREADS) \
	$(SYNTHESIS_EXE) --run-record $(1)/run.json tools/synth_cluster.tcl $(1) > $(2) 2>&1

# flow stages: $(call cluster_flow,TARGETS)
cluster_flow = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(CLUSTER_CONFIG)) WORK_HOME=$(abspath $(CLUSTER_BUILD)) \
	TILE_LEF=$(abspath $(TILE_LEF)) TILE_LIB_SLOW=$(abspath $(TILE_LIB_SLOW)) \
	TILE_LIB_TYPICAL=$(abspath $(TILE_LIB_TYPICAL)) TILE_LIB_FAST=$(abspath $(TILE_LIB_FAST)) TILE_GDS=$(abspath $(TILE_GDS)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(CLUSTER_THREADS) $(1)

# a script in a layout session: $(call cluster_script,SCRIPT,LOG)
cluster_script = $(LAYOUT_EXE) -no_init -threads $(CLUSTER_THREADS) -exit $(1) > $(2) 2>&1

# Equivalence of a netlist with the RTL, with the tiles compared at their pins:
# $(call cluster_equivalence,DIR,LIBS[,JOB]). DIR holds in/net.v and must be a
# real folder, since the checker refuses a path through a link. The job is
# tools/cluster_equiv.yaml unless JOB names another.
cluster_equivalence = mkdir -p $(1)/in && \
	$(SYNTHESIS_EXE) ref --top sw_cluster $(addprefix --lib ,$(2)) --blackbox sw_tile --remove-port scan_out \
	  -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(CLUSTER_RTL) > $(1)/ref.log 2>&1 && \
	libs=$$(printf "'%s', " $(2)) && sed "s|LIBERTY|$${libs%, }|" $(or $(3),tools/cluster_equiv.yaml) > $(1)/job.yaml && \
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > equiv.log 2>&1
