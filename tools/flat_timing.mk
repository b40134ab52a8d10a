# flat timing of both levels in laypnr, two sessions at a time

FLAT_TIMING_DIR ?= build/flat_timing
FLAT_TIMING_THREADS ?= 2
FLAT_TIMING_JOBS ?= 2
FLAT_TIMING_OPTIONS ?=
FLAT_TIMING_TOOL ?= /usr/local/bin/laypnr -no_init -threads $(FLAT_TIMING_THREADS) -exit

.PHONY: flat-timing

flat-timing:
	@FLAT_TIMING_TOOL="$(FLAT_TIMING_TOOL)" python3 scripts/flat_timing.py --work $(FLAT_TIMING_DIR) \
		--jobs $(FLAT_TIMING_JOBS) $(FLAT_TIMING_OPTIONS)
