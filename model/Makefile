BUILD_DIR ?= /var/cache/figbird/model
THREADS ?= 4
TIME_LIMIT ?= 300

MODELS := port_connection context_pipeline

# the pipeline model clocks every cycle, so progress is checked by its liveness properties
port_connection_DEADLOCK := stuck
context_pipeline_DEADLOCK := off

.PHONY: model test rumur
.SECONDARY:

model: $(foreach name,$(MODELS),$(BUILD_DIR)/$(name).log)

test:
	python3 -m pytest -q -p no:cacheprovider ../tests/test_model.py

rumur:
	@command -v rumur > /dev/null || (apt-get update && apt-get install -y rumur)

$(BUILD_DIR):
	mkdir -p $@

$(BUILD_DIR)/%.c: murphi/%.m | $(BUILD_DIR) rumur
	rumur --threads $(THREADS) --deadlock-detection $($*_DEADLOCK) --output $@ $<

$(BUILD_DIR)/%.verifier: $(BUILD_DIR)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

$(BUILD_DIR)/%.log: $(BUILD_DIR)/%.verifier
	timeout $(TIME_LIMIT) $< > $@.part 2>&1 || (grep -A2 'error trace for' $@.part; tail -n 30 $@.part; false)
	mv $@.part $@
	@echo "$*: $$(grep -E '^[[:space:]]+[0-9]+ states,' $@ | sed 's/^[[:space:]]*//')"
