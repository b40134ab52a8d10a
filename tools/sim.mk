# testbench of the cluster in Verilator and in Poppy

BENCH_DIR ?= build/bench
BENCH_TOP = sw_cluster_tb
BENCH_SOURCES = rtl/common/sw_pkg.sv \
	$(filter-out rtl/common/sw_pkg.sv,$(sort $(wildcard rtl/common/*.sv))) \
	$(sort $(wildcard rtl/tile/*.sv)) \
	$(sort $(wildcard rtl/top/*.sv)) \
	tb/fakeram7_128x64.sv \
	tb/cells/ICGx1_ASAP7_75t_R.sv \
	tb/sw_ahb_master.sv \
	tb/sw_cluster_tb.sv
BENCH_RUNS = test=workload test=routes test=programs test=ahb test=backpressure,seed=1 test=random \
	test=r1_read_latency test=r2_tokens test=r4_config_reset \
	test=r5_fabric_reset test=r6_start_in_reset test=r7_bank_conflict
BENCH_BINARY = $(BENCH_DIR)/verilator/V$(BENCH_TOP)

# a run passes when it exits 0, its last line of its own is BENCH PASS and it
# printed no failure or failed assertion
define bench_verdict
	if [ $$status = 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] \
		&& ! grep -q 'BENCH FAIL\|BENCH ERROR\|%Error\|^ERROR\|assertion failed' $(1); \
	then verdict=PASS; else verdict=FAIL; fi
endef

.PHONY: bench bench-build bench-poppy bench-clean

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_SOURCES) tools/sim.mk
	@mkdir -p $(BENCH_DIR)
	verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
		-Mdir $(BENCH_DIR)/verilator -o V$(BENCH_TOP) -j 8 $(BENCH_SOURCES) > $(BENCH_DIR)/verilator.log 2>&1 \
		|| (tail -n 40 $(BENCH_DIR)/verilator.log; exit 1)

bench: $(BENCH_BINARY)
	@for run in $(BENCH_RUNS); do \
		plusargs=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
		log=$(BENCH_DIR)/$$run.log; \
		start=$$(date +%s.%N); \
		$(BENCH_BINARY) $$plusargs +period_ns=1 > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		$(call bench_verdict,$$log); \
		printf '%-28s %s %6.2f s\n' $$run $$verdict $$seconds; \
		if [ $$verdict != PASS ]; then grep -m 5 'BENCH ERROR\|%Error' $$log; exit 1; fi; \
	done

$(BENCH_DIR)/poppy.f: $(BENCH_SOURCES) tools/sim.mk
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_SOURCES) > $@

bench-poppy: $(BENCH_DIR)/poppy.f
	@for run in $(BENCH_RUNS); do \
		plusargs=$$(echo $$run | tr ',' '\n' | sed 's/^/+/' | tr '\n' ' '); \
		log=$(BENCH_DIR)/poppy-$$run.log; \
		start=$$(date +%s.%N); \
		poppy sim -f $(BENCH_DIR)/poppy.f --top $(BENCH_TOP) --cache $(BENCH_DIR)/poppy-cache \
			$$plusargs +period_ns=1 > $$log 2>&1; status=$$?; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		$(call bench_verdict,$$log); \
		printf '%-28s %s %6.2f s\n' $$run $$verdict $$seconds; \
		if [ $$verdict != PASS ]; then grep -m 5 'BENCH ERROR\|ERROR\|error' $$log; exit 1; fi; \
	done

bench-clean:
	rm -rf $(BENCH_DIR)
