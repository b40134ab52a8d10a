# hand-off views and the bank map's timing, in laypnr
LAYOUT_EXE ?= /usr/local/bin/laypnr
HANDOFF_THREADS ?= 4

handoff_session = $(LAYOUT_EXE) -no_init -threads $(HANDOFF_THREADS) -exit

# a script in a layout session: $(call handoff_script,SCRIPT,LOG)
handoff_script = $(handoff_session) $(1) > $(2) 2>&1

# the tile's read cycle, run by scripts/bank_map.py
read_cycle_session = $(handoff_session) flow/sw_tile/read_cycle.tcl
