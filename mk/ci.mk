# Continuous integration: the checks that run on every landing

SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# The parts run side by side in slots. Each part keeps to the threads of one slot (sign-off takes
# CI_JOBS, synthesis, layout and the equivalence checker their own 4), so three slots of five
# fill a 15-core machine. A shared machine can set both lower.
CI_SLOTS ?= 3
CI_JOBS ?= 5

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

# Parts, longest first, so that the short ones fill the slots at the end. The bank's checks are
# one part and run one after the other, because each make that reads the bank's synthesis and
# layout rewrites their stamps.
ci_part_targets.bank := place-home_bank equiv-placed-home_bank check-floorplan-home_bank check-flow-cases ci-early-home_bank
CI_PARTS := ci-function-c0-visalia_cq ci-function-visalia_cq bank \
    ci-early-post_engine ci-early-visalia_cq ci-function-c0-post_engine ci-function-c0-home_bank \
    ci-function-post_engine ci-function-home_bank check-floorplan-cases check-straight-bands
CI_TARGETS := $(foreach part,$(CI_PARTS),$(or $(ci_part_targets.$(part)),$(part)))
CI_DIR := $(BUILD)/ci

# One part: each of its targets in a make of its own (-j1, so that it takes no other slot), with
# its log, result and wall time in the CI folder. A part stops at its first failed target. The C0
# copy is made before the parts start, and their makes take it as it is, so that two C0 parts
# never remake it at once.
$(addprefix ci-part-,$(CI_PARTS)): ci-part-%:
	@for target in $(or $(ci_part_targets.$*),$*); do \
	    echo "ci: $$target started $$(date +%H:%M:%S)"; \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory -j1 -o $(C0_SRC)/applied $$target > $(CI_DIR)/$$target.log 2>&1; \
	    status=$$?; seconds=$$(( $$(date +%s) - start )); \
	    if [ $$status -eq 0 ]; then result=passed; else result=failed; fi; \
	    echo "$$result $$seconds" > $(CI_DIR)/$$target.result; \
	    echo "ci: $$target $$result in $$seconds s"; \
	    test $$status -eq 0 || exit 1; \
	done

# Every part runs to its end or its first failure. The summary gives each target's result and
# wall time, and the end of every failed target's log.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@echo "ci: $(words $(CI_TARGETS)) checks in $(words $(CI_PARTS)) parts, $(CI_SLOTS) parts at a time, $(CI_JOBS) threads each, logs in $(CI_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory c0-src > $(CI_DIR)/c0-src.log 2>&1 \
	|| { cat $(CI_DIR)/c0-src.log; echo "ci: the C0 copy could not be made"; exit 1; }; \
	$(MAKE) --no-print-directory --keep-going -j $(CI_SLOTS) $(addprefix ci-part-,$(CI_PARTS)); \
	wall=$$(( $$(date +%s) - start )); \
	passed=0; failed=0; skipped=0; failed_targets=; \
	echo; printf "%-28s %-8s %8s\n" check result "wall s"; \
	for target in $(CI_TARGETS); do \
	    if [ -f $(CI_DIR)/$$target.result ]; then read result seconds < $(CI_DIR)/$$target.result; \
	    else result="not run"; seconds=-; fi; \
	    printf "%-28s %-8s %8s\n" $$target "$$result" $$seconds; \
	    case $$result in \
	        passed) passed=$$((passed + 1));; \
	        failed) failed=$$((failed + 1)); failed_targets="$$failed_targets $$target";; \
	        *) skipped=$$((skipped + 1));; \
	    esac; \
	done; \
	for target in $$failed_targets; do \
	    echo; echo "ci: end of $(CI_DIR)/$$target.log"; tail -n 30 $(CI_DIR)/$$target.log; \
	done; \
	echo; echo "ci: wall time $$wall s"; \
	echo "ci: $$passed passed, $$failed failed, $$skipped skipped"; \
	test $$failed -eq 0 -a $$skipped -eq 0

.PHONY: ci $(addprefix ci-part-,$(CI_PARTS))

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
