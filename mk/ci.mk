# Continuous integration: the checks that run on every landing

SIGNOFF_OUT := $(BUILD)/signoff
CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

# function checks on the RTL, each level in a folder of its own
ci-function-%:
	signoff run signoff/$*.toml --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci_$*

# netlist of the placed layout
$(BUILD)/%/pnr/place.v: $(BUILD)/%/pnr/place.odb flow/lib/netlist.tcl
	NETLIST_ODB=$(BUILD)/$*/pnr/place.odb NETLIST_OUT=$@ \
	$(call pnr_run,flow/lib/netlist.tcl,$(BUILD)/$*/pnr/logs/netlist.log)

# constraints and taps before routing: partitions on their placed layout, the top on its netlist
ci-early-home_bank: place-home_bank
	signoff run signoff/home_bank.toml --early $(BUILD)/home_bank/pnr/place.def --out $(SIGNOFF_OUT)/early_home_bank

ci-early-post_engine: synth-post_engine
	signoff run signoff/post_engine.toml --early $(BUILD)/post_engine/synth/post_engine.v --out $(SIGNOFF_OUT)/early_post_engine

ci-early-visalia_cq: synth-visalia_cq
	signoff run signoff/visalia_cq.toml --early $(BUILD)/visalia_cq/synth/visalia_cq.v --out $(SIGNOFF_OUT)/early_visalia_cq

ci: $(addprefix ci-function-,$(LEVELS)) \
    place-home_bank equiv-placed-home_bank \
    check-floorplan-home_bank check-floorplan-cases \
    $(addprefix ci-early-,$(LEVELS))
	@echo "CI: every check passed"

.PHONY: ci
