# Synthesis (gatesyn) and equivalence of the netlists to the RTL (eqcheck)
#
# Each step keeps a stamp with the hash of its inputs' content and of the tool's version, and
# runs again only when that hash changes.

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
SYNTH_LEVELS := home_bank post_engine visalia_cq
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM

synth_dir = $(BUILD)/$(1)/synth
eqcheck_dir = $(BUILD)/$(1)/synth/eqcheck

# The top reads the partitions' sources too, to declare them as black boxes.
synth_source_dirs.home_bank := rtl/home_bank
synth_source_dirs.post_engine := rtl/post_engine
synth_source_dirs.visalia_cq := rtl/top rtl/home_bank rtl/post_engine
synth_inputs = $(sort $(wildcard rtl/common/*.sv $(addsuffix /*.sv,$(synth_source_dirs.$(1))))) \
	$(A0_SDC) tools/synth.tcl tools/synth.mk

# Every view that a netlist can name: all three thresholds at SS, and the macros
EQCHECK_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach kind,AO INVBUF OA SIMPLE SEQ,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(kind)_$(vt)_SS_nldm_*.lib*))) \
	$(ASAP7_LIB_DIR)/fakeram_256x128.lib $(wildcard $(ASAP7_LIB_DIR)/fakeregfile_*.lib)
synth_comma := ,
synth_space := $(subst ,, )
EQCHECK_LIBERTY_YAML := $(subst $(synth_space),$(synth_comma)$(synth_space),$(strip $(foreach lib,$(EQCHECK_LIBERTY),'$(lib)')))

# The netlist that eqcheck proves; the flow's later netlists can be named here
eqcheck_netlist = $(or $(EQCHECK_NETLIST_$(1)),$(call synth_dir,$(1))/$(1).v)

# $(call synth_rules,LEVEL)
define synth_rules
$(call synth_dir,$(1))/inputs.hash: FORCE
	@mkdir -p $$(@D)
	@{ gatesyn --version; for file in $(call synth_inputs,$(1)); do echo "$$$$file"; cat "$$$$file"; done; } \
	| sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(call synth_dir,$(1))/$(1).v: $(call synth_dir,$(1))/inputs.hash
	@echo "$(1): synthesis"
	@rm -rf $$(@D)/stages
	@start=$$$$(date +%s); \
	gatesyn tools/synth.tcl $(1) $$(@D) > $$(@D)/synth.log 2>&1 \
	|| { tail -n 30 $$(@D)/synth.log; rm -f $$@; exit 1; }; \
	echo "$(1): synthesis took $$$$(( $$$$(date +%s) - start )) s"; \
	cat $$(@D)/counts.txt

$(call eqcheck_dir,$(1))/inputs.hash: $(call eqcheck_netlist,$(1)) FORCE
	@mkdir -p $$(@D)
	@{ eqcheck --version; cat $(call eqcheck_netlist,$(1)) $(call synth_dir,$(1))/reference.v \
	   $(call synth_dir,$(1))/reference.v.boxes tools/eqcheck/$(1).yaml; } \
	| sha256sum | cut -c1-64 > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the real
# folder with its inputs in in/. Only exit 0 is a proof.
$(call eqcheck_dir,$(1))/passed: $(call eqcheck_dir,$(1))/inputs.hash
	@echo "$(1): equivalence"
	@rm -rf $$(@D)/in $$(@D)/report.json $$(@D)/eqcheck.log $$@
	@mkdir -p $$(@D)/in
	@cp $(call eqcheck_netlist,$(1)) $$(@D)/in/$(1).v
	@cp -r $(call synth_dir,$(1))/reference.v $(call synth_dir,$(1))/reference.v.boxes $(call synth_dir,$(1))/stages $$(@D)/in/
	@sed "s|@LIBERTY@|$(EQCHECK_LIBERTY_YAML)|" tools/eqcheck/$(1).yaml > $$(@D)/job.yaml
	@cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$$$?; tail -n 3 run.log; \
	if [ $$$$status -ne 0 ]; then echo "$(1): eqcheck exit $$$$status, not proved"; exit 1; fi
	@touch $$@

synth-$(1): $(call synth_dir,$(1))/$(1).v
eqcheck-$(1): $(call eqcheck_dir,$(1))/passed
.PHONY: synth-$(1) eqcheck-$(1)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call synth_rules,$(level))))

synth: $(addprefix synth-,$(SYNTH_LEVELS))
eqcheck: $(addprefix eqcheck-,$(SYNTH_LEVELS))

FORCE:
.PHONY: FORCE synth eqcheck

# Equivalence of the placed netlist: scan flops stand in it with scan_en held at 0
placed_netlist = $(BUILD)/$(1)/pnr/place.v
equiv_placed_dir = $(BUILD)/$(1)/eqcheck_placed

define placed_equiv_rules
$(call equiv_placed_dir,$(1))/passed: $(call placed_netlist,$(1)) $(call synth_dir,$(1))/$(1).v tools/eqcheck/$(1).yaml scripts/tie_open_scan_inputs.py
	@echo "$(1): equivalence of the placed netlist"
	@rm -rf $$(@D) && mkdir -p $$(@D)/in
	@python3 scripts/tie_open_scan_inputs.py $(call placed_netlist,$(1)) $$(@D)/in/$(1).v
	@cp -r $(call synth_dir,$(1))/reference.v $(call synth_dir,$(1))/reference.v.boxes $(call synth_dir,$(1))/stages $$(@D)/in/
	@{ sed "s|@LIBERTY@|$(EQCHECK_LIBERTY_YAML)|" tools/eqcheck/$(1).yaml; echo "constants: {scan_en: 0}"; } > $$(@D)/job.yaml
	@cd $$$$(realpath $$(@D)) && eqcheck --config job.yaml > run.log 2>&1; \
	status=$$$$?; tail -n 3 run.log; \
	if [ $$$$status -ne 0 ]; then echo "$(1): eqcheck exit $$$$status, not proved"; exit 1; fi
	@touch $$@

equiv-placed-$(1): $(call equiv_placed_dir,$(1))/passed
equiv-$(1): eqcheck-$(1)
.PHONY: equiv-placed-$(1) equiv-$(1)
endef

$(foreach level,$(SYNTH_LEVELS),$(eval $(call placed_equiv_rules,$(level))))

# Synthesis of the C0 stepping's patched copy, with the same script, run inside the copy
define c0_synth_rules
$(BUILD)/c0/$(1)/synth/$(1).v: $(BUILD)/c0/src/applied tools/synth.tcl
	@echo "$(1): C0 synthesis"
	@mkdir -p $$(@D)
	@rm -rf $$(@D)/stages
	@cd $(BUILD)/c0/src && gatesyn $(CURDIR)/tools/synth.tcl $(1) $$(abspath $$(@D)) > $$(abspath $$(@D))/synth.log 2>&1 \
	|| { tail -n 30 $$(@D)/synth.log; rm -f $$@; exit 1; }
	@cat $$(@D)/counts.txt

c0-synth-$(1): $(BUILD)/c0/$(1)/synth/$(1).v
.PHONY: c0-synth-$(1)
endef

$(foreach level,home_bank post_engine,$(eval $(call c0_synth_rules,$(level))))
