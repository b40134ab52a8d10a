# synthesis, layout and equivalence tools
SYNTHESIS_EXE ?= gatesyn
LAYOUT_EXE ?= /usr/local/bin/laypnr
EQUIVALENCE_EXE ?= eqcheck
TOOL_THREADS ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# tile synthesis: $(call synthesize_tile,OUT_DIR,LOG)
synthesize_tile = TILE_RTL="$(TILE_RTL)" TILE_SDC=$(TILE_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(TOOL_THREADS) $(SYNTHESIS_EXE) --run-record $(1)/run.json tools/synth_tile.tcl $(1) > $(2) 2>&1

# flow stages: $(call layout_flow,CONFIG,WORK_HOME,TARGETS)
layout_flow = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath $(1)) WORK_HOME=$(abspath $(2)) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(TOOL_THREADS) $(3)

# a script in a layout session: $(call layout_script,SCRIPT,LOG)
layout_script = $(LAYOUT_EXE) -no_init -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1

# equivalence of a netlist with its RTL, run in a real folder below build:
# $(call equivalence_check,DIR,TOP,NETLIST,STAGES,LIBERTY,RTL[,REFERENCE_OPTIONS])
# A netlist with stitched chains needs '--remove-port scan_out' as the last
# argument, since its copy has the scan outputs taken off.
comma := ,
empty :=
space := $(empty) $(empty)
equivalence_check = rm -rf $(1) && mkdir -p $(1)/in && cp $(3) $(1)/in/$(2).v && cp -r $(4) $(1)/in/stages && \
	$(SYNTHESIS_EXE) ref --top $(2) $(addprefix --lib ,$(5)) $(7) -o $(1)/in/$(2)_ref.v $(6) > $(1)/ref.log 2>&1 && \
	sed -e "s|@TOP@|$(2)|g" -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(5)))|" \
		tools/eqcheck_job.yaml > $(1)/job.yaml && \
	cd $(1) && $(EQUIVALENCE_EXE) --config job.yaml > run.log 2>&1
