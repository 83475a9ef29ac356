# Murphi models of the home bank, run outside CI

MODEL_SOURCES := $(wildcard model/murphi/*.m)
MODEL_NAMES := $(basename $(notdir $(MODEL_SOURCES)))
MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

# The pipeline model is too large for a liveness pass, so it is checked for a
# state whose only moves return to itself instead.
MODEL_DEADLOCK := off
MODEL_DEADLOCK_pipeline := stuttering

model: $(addprefix model-,$(MODEL_NAMES))
.PHONY: model $(addprefix model-,$(MODEL_NAMES))

$(MODEL_NAMES:%=$(MODEL_DIR)/%.c): $(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	rumur --quiet --colour off --threads $(MODEL_THREADS) --pack-state off --deadlock-detection $(or $(MODEL_DEADLOCK_$*),$(MODEL_DEADLOCK)) --output $@ $<

$(MODEL_NAMES:%=$(MODEL_DIR)/%): $(MODEL_DIR)/%: $(MODEL_DIR)/%.c
	gcc -std=gnu11 -O2 -mcx16 -o $@ $< -lpthread

# A run that times out, or ends without its summary line, fails like an error.
$(MODEL_NAMES:%=model-%): model-%: $(MODEL_DIR)/%
	@set -o pipefail; \
	timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_DIR)/$*.log 2>&1 \
	  || { echo "model $*: failed or did not finish in $(MODEL_TIME_LIMIT) s, see $(MODEL_DIR)/$*.log"; exit 1; }; \
	grep -q "No error found" $(MODEL_DIR)/$*.log \
	  || { echo "model $*: no verdict in $(MODEL_DIR)/$*.log"; exit 1; }; \
	grep -E "states, .* rules fired" $(MODEL_DIR)/$*.log | sed "s/^[[:space:]]*/model $*: /"
