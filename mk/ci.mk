# Continuous integration: the checks that run on every landing

SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
CI_JOBS ?= 12

# function checks on the RTL, each level in a folder of its own
ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_$*

# function checks on the C0 stepping's patched copy of the RTL and testbench
ci-function-c0-%: c0-src
	signoff run signoff/$*_c0.toml --only $(CI_FUNCTION_CHECKS) -j $(CI_JOBS) --out $(SIGNOFF_OUT)/ci_$*_c0

# netlist of the placed layout
$(BUILD)/%/pnr/place.v: $(BUILD)/%/pnr/place.odb flow/lib/netlist.tcl
	NETLIST_ODB=$(BUILD)/$*/pnr/place.odb NETLIST_OUT=$@ \
	$(call pnr_run,flow/lib/netlist.tcl,$(BUILD)/$*/pnr/logs/netlist.log)

# constraints and taps before routing: partitions on their placed layout, the top on its netlist
ci-early-home_bank: place-home_bank
	signoff run signoff/home_bank.toml -j $(CI_JOBS) --early $(BUILD)/home_bank/pnr/place.def --out $(SIGNOFF_OUT)/early_home_bank

# On the synthesized netlist the post engine has no scan flops yet, so the func exception on its
# scan inputs would match nothing. The placed design has them.
ci-early-post_engine: place-post_engine
	signoff run signoff/post_engine.toml -j $(CI_JOBS) --early $(BUILD)/post_engine/pnr/place.def --out $(SIGNOFF_OUT)/early_post_engine

ci-early-visalia_cq: synth-visalia_cq
	signoff run signoff/visalia_cq.toml -j $(CI_JOBS) --early $(BUILD)/visalia_cq/synth/visalia_cq.v --out $(SIGNOFF_OUT)/early_visalia_cq

ci: $(addprefix ci-function-,$(LEVELS)) $(addprefix ci-function-c0-,$(LEVELS)) \
    place-home_bank equiv-placed-home_bank \
    check-floorplan-home_bank check-floorplan-cases check-flow-cases check-straight-bands \
    $(addprefix ci-early-,$(LEVELS))
	@echo "CI: every check passed"

.PHONY: ci

# Small picture of the placed top for the README, at 0.4 um a pixel
doc/images/visalia_cq_placed.png: $(BUILD)/visalia_cq/pnr/place.odb flow/lib/image.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/visalia_cq/pnr/place.def IMAGE_PNG=$@ IMAGE_RESOLUTION=0.4 \
	IMAGE_LEFS="$(call partition_lefs,visalia_cq)" \
	openroad -no_splash -exit flow/lib/image.tcl > $(BUILD)/visalia_cq/pnr/logs/readme_image.log 2>&1

readme-picture: doc/images/visalia_cq_placed.png
.PHONY: readme-picture

# The flow's macro and supply checks must stop on bad layouts
check-flow-cases: $(BUILD)/home_bank/pnr/place.odb tests/cases/flow_checks_bad.tcl
	@mkdir -p $(BUILD)/flow_cases
	FLOW_DIR=$(CURDIR)/flow PNR_DIR=$(CURDIR)/$(BUILD)/home_bank/pnr LEVEL=home_bank \
	$(call pnr_run,tests/cases/flow_checks_bad.tcl,$(BUILD)/flow_cases/home_bank.log) \
	|| { tail -n 20 $(BUILD)/flow_cases/home_bank.log; exit 1; }
	@grep -E "^(detected|every)" $(BUILD)/flow_cases/home_bank.log

.PHONY: check-flow-cases

# The straight-track script of the B0 ECO on a small layout: its output must pass the check,
# each bad output must fail it with the message that the case expects, and a band with a
# special wire must be left as it is.
STRAIGHT_DIR = $(BUILD)/straight_cases
STRAIGHT_CASE = tests/cases/straight_bands
# case name and the message that its check must print
STRAIGHT_BAD = meet:"meet on the M6 track" clock:"a CLOCK net, was rewritten" \
    neighbour:"n_hot has n_left on the next track" via:"n_swap_b no longer joins"

check-straight-bands:
	@mkdir -p $(STRAIGHT_DIR)
	@python3 flow/lib/straight_bands.py $(STRAIGHT_CASE).def $(STRAIGHT_CASE).lef straight_block \
	    $(STRAIGHT_CASE)_slews.txt $(STRAIGHT_DIR)/out.tcl > $(STRAIGHT_DIR)/plan.log
	@cat $(STRAIGHT_DIR)/plan.log
	@python3 scripts/check_straight_bands.py $(STRAIGHT_DIR)/out.tcl $(STRAIGHT_CASE).def
	@failed=0; \
	for entry in $(STRAIGHT_BAD); do \
	    name=$${entry%%:*}; pattern=$$(echo "$${entry#*:}" | tr -d '"'); \
	    sed -f $(STRAIGHT_CASE)_$$name.sed $(STRAIGHT_DIR)/out.tcl > $(STRAIGHT_DIR)/bad_$$name.tcl; \
	    python3 scripts/check_straight_bands.py $(STRAIGHT_DIR)/bad_$$name.tcl $(STRAIGHT_CASE).def \
	        > $(STRAIGHT_DIR)/bad_$$name.log 2>&1 && { echo "not detected: $$name"; failed=1; continue; }; \
	    if grep -q "$$pattern" $(STRAIGHT_DIR)/bad_$$name.log; then echo "detected: $$name"; \
	    else echo "not detected: $$name"; cat $(STRAIGHT_DIR)/bad_$$name.log; failed=1; fi; \
	done; \
	python3 flow/lib/straight_bands.py $(STRAIGHT_CASE)_special.def $(STRAIGHT_CASE).lef straight_block \
	    $(STRAIGHT_CASE)_slews.txt $(STRAIGHT_DIR)/special.tcl > $(STRAIGHT_DIR)/special.log; \
	if grep -q "left as it is, a special wire lies in the band" $(STRAIGHT_DIR)/special.log && \
	    grep -q "^straight_bands: 0 nets laid out again" $(STRAIGHT_DIR)/special.log; then echo "detected: special"; \
	else echo "not detected: special"; cat $(STRAIGHT_DIR)/special.log; failed=1; fi; \
	test $$failed = 0

.PHONY: check-straight-bands
