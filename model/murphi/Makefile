BUILD := $(abspath $(CURDIR)/../../build/murphi)
TIME_LIMIT := 300
RUMUR := rumur
RUMURFLAGS := --quiet
CFLAGS := -O2 -mcx16

passing := link hop hop-depth3 hop-depth5

.PHONY: all $(passing) hop-depth3-rate clean
.SECONDARY:

all: $(passing) hop-depth3-rate

$(BUILD):
	mkdir -p $@

# model variants
$(BUILD)/link.m: link.m | $(BUILD)
	cp $< $@

$(BUILD)/hop.m: hop.m | $(BUILD)
	cp $< $@

$(BUILD)/hop-depth3.m: hop.m | $(BUILD)
	sed -e 's/^  INPUT_DEPTH: 4;/  INPUT_DEPTH: 3;/' -e 's/^  RATE_CHECK: true;/  RATE_CHECK: false;/' $< > $@
	grep -q '^  INPUT_DEPTH: 3;' $@
	grep -q '^  RATE_CHECK: false;' $@

$(BUILD)/hop-depth5.m: hop.m | $(BUILD)
	sed -e 's/^  INPUT_DEPTH: 4;/  INPUT_DEPTH: 5;/' $< > $@
	grep -q '^  INPUT_DEPTH: 5;' $@

$(BUILD)/hop-depth3-rate.m: hop.m | $(BUILD)
	sed -e 's/^  INPUT_DEPTH: 4;/  INPUT_DEPTH: 3;/' $< > $@
	grep -q '^  INPUT_DEPTH: 3;' $@
	grep -q '^  RATE_CHECK: true;' $@

# verifiers
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# runs
$(passing): %: $(BUILD)/%
	@echo "model $@"
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -n 60 $(BUILD)/$@.log; echo "model $@ FAILED"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$@.log
	@tail -n 1 $(BUILD)/$@.log

# depth 3 misses one word per cycle, so this run passes only when the
# verifier fails on that invariant
hop-depth3-rate: $(BUILD)/hop-depth3-rate
	@echo "model $@ (counterexample expected)"
	@if timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1; then echo "model $@ found no counterexample"; exit 1; fi
	@grep -q 'invariant "one word per cycle at full rate" failed' $(BUILD)/$@.log || { tail -n 60 $(BUILD)/$@.log; echo "model $@ failed on another check"; exit 1; }
	@tail -n 1 $(BUILD)/$@.log

clean:
	rm -rf $(BUILD)
