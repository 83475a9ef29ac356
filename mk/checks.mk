# Own sign-off checks on each level's final files

ifndef SIMULATOR
include tools/checks.mk
endif

CHECKS_DIR = $(BUILD)/checks
CHECK_LEVELS := home_bank post_engine visalia_cq
CHECK_CORNERS := SS FF
KIT = $(FLOW_HOME)/platforms/asap7

final_netlist = $(BUILD)/$(1)/pnr/final.v
final_def = $(BUILD)/$(1)/pnr/final.def
handoff_file = $(BUILD)/$(1)/handoff/$(1).$(2)
level_partitions = $(if $(filter visalia_cq,$(1)),home_bank post_engine)
final_database = $(BUILD)/$(1)/pnr/final.odb

# A level holds its partitions as they were handed off, so their hand-off netlists stand beneath it
level_netlists = $(call final_netlist,$(1)) $(foreach partition,$(call level_partitions,$(1)),$(call handoff_file,$(partition),v))

# $(call need,FILE,CHECK)
need = test -f $(1) || { echo "FAIL $(2): $(1) is missing"; exit 1; }

KIT_LEFS = $(foreach flavor,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach master,fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64,$(KIT)/lef/$(master).lef)
KIT_SS_LIBS = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120,\
	$(KIT)/lib/NLDM/asap7sc7p5t_$(word 1,$(subst _, ,$(group)))_$(vt)_SS_nldm_$(word 2,$(subst _, ,$(group))).lib.gz) \
	$(KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
	$(foreach master,fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46 fakeregfile_64x64,$(KIT)/lib/NLDM/$(master).lib)

# Cell models
# The kit ships models of its RVT cells only. The LVT and SLVT cells behave alike, so copies
# with their names are made at run time beside the build.
KIT_MODELS = $(KIT)/verilog/stdcell
KIT_MODEL_FILES = $(addprefix $(KIT_MODELS)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
CELL_MODEL_DIR = $(CHECKS_DIR)/models

$(CELL_MODEL_DIR)/models.f:
	@mkdir -p $(@D)
	@for file in $(KIT_MODEL_FILES); do \
	    echo $$file; \
	    for flavor in L SL; do \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file > $(abspath $(@D))/$${flavor}_$$(basename $$file); \
	        echo $(abspath $(@D))/$${flavor}_$$(basename $$file); \
	    done; \
	done > $@.new && mv $@.new $@

# Scan shift through every chain of a level's final netlists
check-scan-%: $(CELL_MODEL_DIR)/models.f
	@$(foreach netlist,$(call level_netlists,$*),$(call need,$(netlist),scan shift);)
	@mkdir -p $(CHECKS_DIR)/$*/scan
	@python3 scripts/scan_chains.py trace --level $* --netlist $(call level_netlists,$*) --lef $(KIT_LEFS) \
	    --json $(CHECKS_DIR)/$*/scan/chains.json --testbench $(CHECKS_DIR)/$*/scan/scan_shift_tb.sv
	@$(call run_scan_shift,$(CHECKS_DIR)/$*/scan,$(call level_netlists,$*))

# $(call run_scan_shift,DIR,NETLISTS)
define run_scan_shift
{ cat $(CELL_MODEL_DIR)/models.f; ls $(abspath rtl/macros/*.sv); \
  for file in $(2) $(1)/scan_shift_tb.sv; do realpath $$file; done; } > $(1)/files.f; \
$(call simulate_netlist,$(1)/files.f,scan_shift_tb,$(1)/sim.log) \
|| { tail -n 20 $(1)/sim.log; echo "FAIL scan shift: the simulation ended in error"; exit 1; }; \
python3 scripts/scan_chains.py judge --json $(1)/chains.json --log $(1)/sim.log | tee $(1)/report.txt; \
test $${PIPESTATUS[0]} = 0
endef

# Control outputs of the top's RTL around core and AHB resets
RESET_DIR = $(CHECKS_DIR)/visalia_cq/reset
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# $(call run_reset_outputs,DIR,RTL_FILES)
define run_reset_outputs
mkdir -p $(1); \
{ for file in $(2) rtl/macros/*.sv scripts/reset_outputs_tb.sv; do realpath $$file; done; \
  echo $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; } > $(1)/files.f; \
$(call simulate,$(1)/files.f,reset_outputs_tb,$(1)/sim.log); \
status=$$?; grep "^RESET" $(1)/sim.log | sed 's/^RESET //' | tee $(1)/report.txt; \
if [ $$status -ne 0 ] || ! grep -q "^RESET PASS" $(1)/sim.log; then \
    grep -m5 -i "error" $(1)/sim.log; echo "FAIL reset outputs: simulator exit $$status"; exit 1; \
fi
endef

check-reset-visalia_cq:
	@$(call run_reset_outputs,$(RESET_DIR),$(RTL_FILES))

# Flat timing of a level and the partitions below it, one corner a session
# $(call run_flat_timing,LEVEL,CORNER,SDC,DIR)
define run_flat_timing
mkdir -p $(4); rm -f $(4)/$(2).txt; \
FLAT_LEVEL=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4)/$(2).txt \
FLAT_NETLISTS="$(call level_netlists,$(1))" \
FLAT_SPEFS="- $(call handoff_file,$(1),$(2).spef) $(call final_database,$(1)) \
    $(foreach partition,$(call level_partitions,$(1)),$(partition) $(call handoff_file,$(partition),$(2).spef) $(call final_database,$(partition)))" \
sta -no_splash -exit scripts/flat_timing.tcl > $(4)/$(2).log 2>&1; \
status=$$?; grep -h "^FAIL" $(4)/$(2).log | grep -v "flat timing of" ; \
test -f $(4)/$(2).txt && cat $(4)/$(2).txt; \
test $$status = 0
endef

define flat_rules
check-flat-$(1)-$(2):
	@$$(call run_flat_timing,$(1),$(2),sdc/$(1).func.sdc,$$(CHECKS_DIR)/$(1)/flat)
.PHONY: check-flat-$(1)-$(2)
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_rules,$(level),$(corner)))))

check-flat-%:
	@failed=0; for corner in $(CHECK_CORNERS); do $(MAKE) --no-print-directory check-flat-$*-$$corner || failed=1; done; test $$failed = 0

# Targets that sign-off does not measure, from a level's final DEF
# $(call run_targets,LEVEL,DEF,REPORT,LEFS)
define run_targets
mkdir -p $(dir $(3)); rm -f $(3); \
TARGET_LEVEL=$(1) TARGET_DEF=$(2) TARGET_REPORT=$(3) TARGET_LEFS="$(4)" \
TARGET_LIBS="$(KIT_SS_LIBS) $(foreach partition,$(call level_partitions,$(1)),$(call handoff_file,$(partition),SS.lib))" \
TARGET_SPEF=$(call handoff_file,$(1),SS.spef) TARGET_SDC=sdc/$(1).func.sdc \
openroad -no_splash -exit scripts/check_targets.tcl > $(3:.txt=.log) 2>&1; \
status=$$?; grep -h "^FAIL targets:" $(3:.txt=.log); test -f $(3) && cat $(3); test $$status = 0
endef

check-targets-%:
	@$(call run_targets,$*,$(call final_def,$*),$(CHECKS_DIR)/$*/targets.txt,$(foreach partition,$(call level_partitions,$*),$(call handoff_file,$(partition),lef)))

# Every check of every level, with a summary; a check that cannot run counts as failed
CHECK_TARGETS := $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-flat-$(level) check-targets-$(level)) \
	check-reset-visalia_cq

checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/summary.txt
	@for target in $(CHECK_TARGETS); do \
	    echo "== $$target"; \
	    if $(MAKE) --no-print-directory $$target; then verdict=pass; else verdict=FAIL; fi; \
	    printf "%-32s %s\n" $$target $$verdict >> $(CHECKS_DIR)/summary.txt; \
	done
	@echo; cat $(CHECKS_DIR)/summary.txt
	@! grep -q FAIL $(CHECKS_DIR)/summary.txt

# Bad inputs: each must make its check fail with the message that the case expects
CASES_DIR = $(CHECKS_DIR)/cases
# $(call expect_failure,NAME,LOG,PATTERN)
expect_failure = if grep -q "$(3)" $(2); then echo "detected: $(1)"; else echo "not detected: $(1)"; tail -n 5 $(2); failed=1; fi

check-cases: $(CELL_MODEL_DIR)/models.f
	@mkdir -p $(CASES_DIR)
	@failed=0; \
	for case in scan_gated_chain scan_tied_chain; do \
	    dir=$(CASES_DIR)/$$case; mkdir -p $$dir; \
	    ( python3 scripts/scan_chains.py trace --level scan_case --netlist tests/cases/$$case.v --lef $(KIT_LEFS) \
	          --json $$dir/chains.json --testbench $$dir/scan_shift_tb.sv \
	      && { $(call run_scan_shift,$$dir,tests/cases/$$case.v); } ) > $$dir/check.log 2>&1 \
	    && { echo "not detected: $$case passed"; failed=1; } \
	    || $(call expect_failure,$$case,$$dir/check.log,$$(sed -n 's,^// expect ,,p' tests/cases/$$case.v)); \
	done; \
	dir=$(CASES_DIR)/reset_ungated_credit; mkdir -p $$dir; \
	sed -f tests/cases/reset_ungated_credit.sed rtl/top/visalia_cq.sv > $$dir/visalia_cq.sv; \
	( $(call run_reset_outputs,$$dir,$(filter-out rtl/top/visalia_cq.sv,$(RTL_FILES)) $$dir/visalia_cq.sv) ) > $$dir/check.log 2>&1 \
	&& { echo "not detected: reset_ungated_credit passed"; failed=1; } \
	|| $(call expect_failure,reset_ungated_credit,$$dir/check.log,high_in_reset\|FAIL reset outputs); \
	FLAT_LEVEL=home_bank FLAT_CORNER=SS FLAT_SDC=tests/cases/flat_timing_fast_clock.sdc \
	FLAT_REPORT=$(CASES_DIR)/flat_timing_fast_clock.txt FLAT_NETLISTS=$(call handoff_file,home_bank,v) \
	FLAT_SPEFS="- $(call handoff_file,home_bank,SS.spef) $(call handoff_file,home_bank,SS.spef)" \
	sta -no_splash -exit scripts/flat_timing.tcl > $(CASES_DIR)/flat_timing_fast_clock.log 2>&1 \
	&& { echo "not detected: flat_timing_fast_clock passed"; failed=1; } \
	|| $(call expect_failure,flat_timing_fast_clock,$(CASES_DIR)/flat_timing_fast_clock.log,^setup .*FAIL); \
	FLAT_LEVEL=visalia_cq FLAT_CORNER=SS FLAT_SDC=sdc/visalia_cq.func.sdc FLAT_REPORT=$(CASES_DIR)/flat_timing_no_top.txt \
	FLAT_NETLISTS="$(CASES_DIR)/absent/final.v $(call handoff_file,home_bank,v)" \
	FLAT_SPEFS="- $(CASES_DIR)/absent/final.SS.spef $(CASES_DIR)/absent/final.odb" \
	sta -no_splash -exit scripts/flat_timing.tcl > $(CASES_DIR)/flat_timing_no_top.log 2>&1 \
	&& { echo "not detected: flat timing without the top's files passed"; failed=1; } \
	|| $(call expect_failure,flat_timing_no_top,$(CASES_DIR)/flat_timing_no_top.log,netlist .*absent/final.v is missing); \
	sed -f tests/cases/targets_slvt.sed $(call final_def,home_bank) > $(CASES_DIR)/targets_slvt.def; \
	( $(call run_targets,home_bank,$(CASES_DIR)/targets_slvt.def,$(CASES_DIR)/targets_slvt/targets.txt,) ) > $(CASES_DIR)/targets_slvt.log 2>&1 \
	&& { echo "not detected: targets_slvt passed"; failed=1; } \
	|| $(call expect_failure,targets_slvt,$(CASES_DIR)/targets_slvt.log,^SLVT share.*FAIL); \
	( $(call run_targets,visalia_cq,tests/cases/targets_top_outline.def,$(CASES_DIR)/targets_top_outline/targets.txt,tests/cases/floorplan_top_partitions.lef) ) \
	    > $(CASES_DIR)/targets_top_outline.log 2>&1 \
	&& { echo "not detected: targets_top_outline passed"; failed=1; } \
	|| { for rule in "aspect ratio" "channel u_bank0" "hold cells"; do \
	         $(call expect_failure,targets_top_outline $$rule,$(CASES_DIR)/targets_top_outline.log,^$$rule.*FAIL); \
	     done; }; \
	test $$failed = 0

.PHONY: checks check-cases check-reset-visalia_cq
