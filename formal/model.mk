MODEL_DIR ?= build/model-check
MODEL_TIME_LIMIT ?= 300
MODEL_THREADS ?= 4
RUMUR ?= rumur
MODEL_CC ?= cc
MODELS := rop_messages rop_pipeline rop_pipeline_lanes3

.PHONY: model $(MODELS:%=model-%)
model: $(MODELS:%=model-%)

$(MODEL_DIR)/%.c: formal/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -O2 -mcx16 -o $@ $< -lpthread

# a time-out, an error or a log without the verdict line all fail
$(MODELS:%=model-%): model-%: $(MODEL_DIR)/%.bin
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 || { grep -v "states explored in" $(MODEL_DIR)/$*.log | tail -n 80; exit 1; }
	grep -q "No error found" $(MODEL_DIR)/$*.log
	grep -E "^[[:space:]]+[0-9]+ states, [0-9]+ rules fired" $(MODEL_DIR)/$*.log
