BUILD ?= $(abspath ../../build/murphi)
THREADS ?= 2
TIME_LIMIT ?= 300
MODELS := tile_cache accum_bank

.PHONY: all clean $(MODELS)
.PRECIOUS: $(BUILD)/%.c $(BUILD)/%

all: $(MODELS)

$(BUILD):
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	rumur --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# A run fails on any error, on a cover that is never hit and on a run past the time limit.
$(MODELS): %: $(BUILD)/%
	@timeout $(TIME_LIMIT) $< > $(BUILD)/$@.log 2>&1 || { tail -60 $(BUILD)/$@.log; echo "$@: FAILED"; exit 1; }
	@grep -q 'No error found' $(BUILD)/$@.log || { tail -60 $(BUILD)/$@.log; echo "$@: FAILED"; exit 1; }
	@echo "$@: $$(grep -E '^[[:space:]]*[0-9]+ states' $(BUILD)/$@.log | sed 's/^[[:space:]]*//')"

clean:
	rm -rf $(BUILD)
