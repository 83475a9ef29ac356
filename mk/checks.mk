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
hold_snapshots = $(BUILD)/$(1)/pnr/hold

# A level holds its partitions as they were handed off, so their hand-off netlists stand beneath it
level_netlists = $(call final_netlist,$(1)) $(foreach partition,$(call level_partitions,$(1)),$(call handoff_file,$(partition),v))

# Parasitics of a level and of each partition below it ("-" for the level), each with the
# database that it must be newer than
# $(call level_spefs,LEVEL,CORNER)
level_spefs = - $(call handoff_file,$(1),$(2).spef) $(call final_database,$(1)) \
	$(foreach partition,$(call level_partitions,$(1)),$(partition) $(call handoff_file,$(partition),$(2).spef) $(call final_database,$(partition)))

# B0 databases and hand-off views
b0_final_file = $(BUILD)/$(1)/b0/final.$(2)
b0_view_file = $(BUILD)/$(1)/b0/handoff/$(1).$(2)
b0_level_netlists = $(call b0_final_file,$(1),v) $(foreach partition,$(call level_partitions,$(1)),$(call b0_view_file,$(partition),v))
b0_level_spefs = - $(call b0_view_file,$(1),$(2).spef) $(call b0_final_file,$(1),odb) \
	$(foreach partition,$(call level_partitions,$(1)),$(partition) $(call b0_view_file,$(partition),$(2).spef) $(call b0_final_file,$(partition),odb))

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

# Scan chains of a level's netlists, with every flip-flop on a chain or listed as a
# synchronizer, and a shift through every chain
# $(call run_scan_check,LEVEL,DIR,NETLISTS)
define run_scan_check
for netlist in $(3); do $(call need,$$netlist,scan shift); done; \
mkdir -p $(2); \
python3 scripts/scan_chains.py trace --level $(1) --netlist $(3) --lef $(KIT_LEFS) \
    --exclude $(foreach module,$(1) $(call level_partitions,$(1)),$(module)=flow/$(module)/setup.tcl) \
    --json $(2)/chains.json --testbench $(2)/scan_shift_tb.sv || exit 1; \
$(call run_scan_shift,$(2),$(3))
endef

check-scan-%: $(CELL_MODEL_DIR)/models.f
	@$(call run_scan_check,$*,$(CHECKS_DIR)/$*/scan,$(call level_netlists,$*))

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
  echo $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; echo $(KIT_MODELS)/asap7sc7p5t_OA_RVT_TT_201020.v; } > $(1)/files.f; \
$(call simulate,$(1)/files.f,reset_outputs_tb,$(1)/sim.log); \
status=$$?; grep "^RESET" $(1)/sim.log | sed 's/^RESET //' | tee $(1)/report.txt; \
if [ $$status -ne 0 ] || ! grep -q "^RESET PASS" $(1)/sim.log; then \
    grep -m5 -i "error" $(1)/sim.log; echo "FAIL reset outputs: simulator exit $$status"; exit 1; \
fi
endef

check-reset-visalia_cq:
	@$(call run_reset_outputs,$(RESET_DIR),$(RTL_FILES))

# Flat timing of a level and the partitions below it, one corner a session
# $(call run_flat_timing,LEVEL,CORNER,SDC,DIR,NETLISTS,SPEFS)
define run_flat_timing
mkdir -p $(4); rm -f $(4)/$(2).txt; \
FLAT_LEVEL=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(3) FLAT_REPORT=$(4)/$(2).txt \
FLAT_NETLISTS="$(5)" FLAT_SPEFS="$(6)" \
sta -no_splash -exit scripts/flat_timing.tcl > $(4)/$(2).log 2>&1; \
status=$$?; grep -h "^FAIL" $(4)/$(2).log | grep -v "flat timing of" ; \
test -f $(4)/$(2).txt && cat $(4)/$(2).txt; \
test $$status = 0
endef

define flat_rules
check-flat-$(1)-$(2):
	@$$(call run_flat_timing,$(1),$(2),sdc/$(1).func.sdc,$$(CHECKS_DIR)/$(1)/flat,$$(call level_netlists,$(1)),$$(call level_spefs,$(1),$(2)))
.PHONY: check-flat-$(1)-$(2)
endef
$(foreach level,$(CHECK_LEVELS),$(foreach corner,$(CHECK_CORNERS),$(eval $(call flat_rules,$(level),$(corner)))))

check-flat-%:
	@failed=0; for corner in $(CHECK_CORNERS); do $(MAKE) --no-print-directory check-flat-$*-$$corner || failed=1; done; test $$failed = 0

# Targets that sign-off does not measure, from a level's final DEF and the DEFs around its hold
# steps
# $(call run_targets,LEVEL,DEF,REPORT,LEFS,HOLD_DIR)
define run_targets
mkdir -p $(dir $(3)); rm -f $(3); \
TARGET_LEVEL=$(1) TARGET_DEF=$(2) TARGET_REPORT=$(3) TARGET_LEFS="$(4)" TARGET_HOLD_DIR=$(5) \
TARGET_LIBS="$(KIT_SS_LIBS) $(foreach partition,$(call level_partitions,$(1)),$(call handoff_file,$(partition),SS.lib))" \
TARGET_SPEF=$(call handoff_file,$(1),SS.spef) TARGET_SDC=sdc/$(1).func.sdc TARGET_SHIFT_SDC=sdc/$(1).scan_shift.sdc \
openroad -no_splash -exit scripts/check_targets.tcl > $(3:.txt=.log) 2>&1; \
status=$$?; grep -h "^FAIL targets:" $(3:.txt=.log); test -f $(3) && cat $(3); test $$status = 0
endef

check-targets-%:
	@$(call run_targets,$*,$(call final_def,$*),$(CHECKS_DIR)/$*/targets.txt,$(foreach partition,$(call level_partitions,$*),$(call handoff_file,$(partition),lef)),$(call hold_snapshots,$*))

# Every check of every level, with a summary; a check that cannot run counts as failed
CHECK_TARGETS := $(foreach level,$(CHECK_LEVELS),check-scan-$(level) check-flat-$(level) check-targets-$(level)) \
	check-reset-visalia_cq

# $(call run_check_group,TARGETS,SUMMARY)
define run_check_group
mkdir -p $(dir $(2)); rm -f $(2); \
for target in $(1); do \
    echo "== $$target"; \
    if $(MAKE) --no-print-directory $$target; then verdict=pass; else verdict=FAIL; fi; \
    printf "%-32s %s\n" $$target $$verdict >> $(2); \
done; \
echo; cat $(2); \
! grep -q FAIL $(2)
endef

checks:
	@$(call run_check_group,$(CHECK_TARGETS),$(CHECKS_DIR)/summary.txt)

# B0 layout of a level against its routed A0 layout, with A0's hold steps
# $(call run_b0_layout,LEVEL,A0_DEF,B0_DEF,HOLD_DIR,REPORT,LEFS)
define run_b0_layout
mkdir -p $(dir $(strip $(5))); rm -f $(strip $(5)); \
B0_LEVEL=$(1) B0_BASE_DEF=$(2) B0_DEF=$(3) B0_HOLD_DIR=$(4) B0_REPORT=$(strip $(5)) B0_LEFS="$(6)" \
$(if $(B0_MOVE_LIMIT_UM),B0_MOVE_LIMIT_UM=$(B0_MOVE_LIMIT_UM)) \
openroad -no_splash -exit scripts/check_b0.tcl > $(patsubst %.txt,%.log,$(strip $(5))) 2>&1; \
status=$$?; grep -h "^FAIL b0:" $(patsubst %.txt,%.log,$(strip $(5))); test -f $(strip $(5)) && cat $(strip $(5)); test $$status = 0
endef

# B0 checks of a level: its layout against A0's, and flat timing at both corners with the B0
# constraints on the B0 netlists and parasitics
define b0_rules
check-b0-layout-$(1):
	@$$(call run_b0_layout,$(1),$$(call final_def,$(1)),$$(call b0_final_file,$(1),def),$$(call hold_snapshots,$(1)),\
	    $$(CHECKS_DIR)/$(1)/b0/layout.txt,$$(foreach partition,$$(call level_partitions,$(1)),$$(call handoff_file,$$(partition),lef)))

$(foreach corner,$(CHECK_CORNERS),
check-b0-flat-$(1)-$(corner):
	@$$(call run_flat_timing,$(1),$(corner),sdc/$(1).func.b0.sdc,$$(CHECKS_DIR)/$(1)/b0/flat,\
	    $$(call b0_level_netlists,$(1)),$$(call b0_level_spefs,$(1),$(corner)))
)

check-b0-scan-$(1): $$(CELL_MODEL_DIR)/models.f
	@$$(call run_scan_check,$(1),$$(CHECKS_DIR)/$(1)/b0/scan,$$(call b0_level_netlists,$(1)))

check-b0-$(1):
	@failed=0; \
	for target in check-b0-layout-$(1) $(foreach corner,$(CHECK_CORNERS),check-b0-flat-$(1)-$(corner)); do \
	    $$(MAKE) --no-print-directory $$$$target || failed=1; \
	done; \
	test $$$$failed = 0

.PHONY: check-b0-$(1) check-b0-layout-$(1) check-b0-scan-$(1) $(foreach corner,$(CHECK_CORNERS),check-b0-flat-$(1)-$(corner))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call b0_rules,$(level))))

B0_CHECK_TARGETS := $(foreach level,$(CHECK_LEVELS),check-b0-$(level) check-b0-scan-$(level))

checks-b0:
	@$(call run_check_group,$(B0_CHECK_TARGETS),$(CHECKS_DIR)/b0_summary.txt)

# Bad inputs: each must make its check fail with the message that the case expects
CASES_DIR = $(CHECKS_DIR)/cases
# $(call expect_failure,NAME,LOG,PATTERN)
expect_failure = if grep -q "$(3)" $(2); then echo "detected: $(1)"; else echo "not detected: $(1)"; tail -n 5 $(2); failed=1; fi

# A case's stage databases, hold step DEFs and final DEF, dated in the order that the flow writes them
# $(call date_hold_steps,DIR)
define date_hold_steps
touch -d "10 minutes ago" $(1)/pnr/stitch.odb $(1)/pnr/clock.odb $(1)/pnr/groute.odb; \
touch -d "5 minutes ago" $(1)/pnr/hold/*.def; \
touch $(1)/pnr/final.def
endef

# The small bank of tests/cases/hold_steps laid out as the flow leaves it, with SED applied to
# the pads step's result and to the final DEF
# $(call lay_out_hold_steps,DIR,SED)
define lay_out_hold_steps
rm -rf $(1); mkdir -p $(1)/pnr/hold; \
cp tests/cases/hold_steps/*.*.def $(1)/pnr/hold/; \
cp tests/cases/hold_steps/final.def $(1)/pnr/; \
$(if $(2),sed -i -f $(2) $(1)/pnr/hold/pads.after.def $(1)/pnr/final.def;) \
$(call date_hold_steps,$(1))
endef

check-cases: $(CELL_MODEL_DIR)/models.f
	@mkdir -p $(CASES_DIR)
	@failed=0; \
	for case in scan_gated_chain scan_tied_chain scan_plain_flop; do \
	    dir=$(CASES_DIR)/$$case; mkdir -p $$dir; \
	    ( python3 scripts/scan_chains.py trace --level scan_case --netlist tests/cases/$$case.v --lef $(KIT_LEFS) \
	          --exclude scan_case=flow/visalia_cq/setup.tcl --json $$dir/chains.json --testbench $$dir/scan_shift_tb.sv \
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
	|| { $(call expect_failure,flat_timing_fast_clock,$(CASES_DIR)/flat_timing_fast_clock.log,^setup .*FAIL); \
	     $(call expect_failure,flat_timing_fast_clock worst ends,$(CASES_DIR)/flat_timing_fast_clock.log,^Worst setup paths of home_bank); }; \
	FLAT_LEVEL=visalia_cq FLAT_CORNER=SS FLAT_SDC=sdc/visalia_cq.func.sdc FLAT_REPORT=$(CASES_DIR)/flat_timing_no_top.txt \
	FLAT_NETLISTS="$(CASES_DIR)/absent/final.v $(call handoff_file,home_bank,v)" \
	FLAT_SPEFS="- $(CASES_DIR)/absent/final.SS.spef $(CASES_DIR)/absent/final.odb" \
	sta -no_splash -exit scripts/flat_timing.tcl > $(CASES_DIR)/flat_timing_no_top.log 2>&1 \
	&& { echo "not detected: flat timing without the top's files passed"; failed=1; } \
	|| $(call expect_failure,flat_timing_no_top,$(CASES_DIR)/flat_timing_no_top.log,netlist .*absent/final.v is missing); \
	sed -f tests/cases/targets_slvt.sed $(call final_def,home_bank) > $(CASES_DIR)/targets_slvt.def; \
	( $(call run_targets,home_bank,$(CASES_DIR)/targets_slvt.def,$(CASES_DIR)/targets_slvt/targets.txt,,$(call hold_snapshots,home_bank)) ) \
	    > $(CASES_DIR)/targets_slvt.log 2>&1 \
	&& { echo "not detected: targets_slvt passed"; failed=1; } \
	|| $(call expect_failure,targets_slvt,$(CASES_DIR)/targets_slvt.log,^SLVT share.*FAIL); \
	dir=$(CASES_DIR)/targets_top_outline; rm -rf $$dir; mkdir -p $$dir/pnr/hold; \
	cp tests/cases/targets_top_outline.def $$dir/pnr/final.def; \
	for step in clock groute route pads; do \
	    cp $$dir/pnr/final.def $$dir/pnr/hold/$$step.before.def; cp $$dir/pnr/final.def $$dir/pnr/hold/$$step.after.def; \
	done; \
	sed -i '/ hold1 /d' $$dir/pnr/hold/clock.before.def; \
	$(call date_hold_steps,$$dir); \
	( $(call run_targets,visalia_cq,$$dir/pnr/final.def,$$dir/targets.txt,tests/cases/floorplan_top_partitions.lef,$$dir/pnr/hold) ) \
	    > $$dir/check.log 2>&1 \
	&& { echo "not detected: targets_top_outline passed"; failed=1; } \
	|| { for rule in "aspect ratio" "channel u_bank0" "hold cells"; do \
	         $(call expect_failure,targets_top_outline $$rule,$$dir/check.log,^$$rule.*FAIL); \
	     done; }; \
	dir=$(CASES_DIR)/targets_hold_added; $(call lay_out_hold_steps,$$dir,tests/cases/targets_hold_added.sed); \
	( $(call run_targets,home_bank,$$dir/pnr/final.def,$$dir/targets.txt,,$$dir/pnr/hold) ) > $$dir/check.log 2>&1 \
	&& { echo "not detected: targets_hold_added passed"; failed=1; } \
	|| $(call expect_failure,targets_hold_added,$$dir/check.log,^hold cells.*FAIL); \
	dir=$(CASES_DIR)/targets_hold_stale; $(call lay_out_hold_steps,$$dir); \
	touch -d "1 minute ago" $$dir/pnr/final.def; touch $$dir/pnr/hold/route.after.def; \
	( $(call run_targets,home_bank,$$dir/pnr/final.def,$$dir/targets.txt,,$$dir/pnr/hold) ) > $$dir/check.log 2>&1 \
	&& { echo "not detected: targets_hold_stale passed"; failed=1; } \
	|| $(call expect_failure,targets_hold_stale,$$dir/check.log,route.after.def is newer than); \
	dir=$(CASES_DIR)/targets_hold_missing; $(call lay_out_hold_steps,$$dir); rm $$dir/pnr/hold/pads.before.def; \
	( $(call run_targets,home_bank,$$dir/pnr/final.def,$$dir/targets.txt,,$$dir/pnr/hold) ) > $$dir/check.log 2>&1 \
	&& { echo "not detected: targets_hold_missing passed"; failed=1; } \
	|| $(call expect_failure,targets_hold_missing,$$dir/check.log,hold snapshot .*pads.before.def is missing); \
	dir=$(CASES_DIR)/b0_unchanged; $(call lay_out_hold_steps,$$dir); mkdir -p $$dir/b0; cp $$dir/pnr/final.def $$dir/b0/; \
	( $(call run_b0_layout,home_bank,$$dir/pnr/final.def,$$dir/b0/final.def,$$dir/pnr/hold,$$dir/layout.txt,) ) > $$dir/check.log 2>&1 \
	|| { echo "false alarm: b0_unchanged failed"; tail -n 12 $$dir/check.log; failed=1; }; \
	for case in b0_resized b0_moved b0_macro b0_power b0_hold b0_slvt; do \
	    dir=$(CASES_DIR)/$$case; $(call lay_out_hold_steps,$$dir); mkdir -p $$dir/b0; \
	    sed -f tests/cases/$$case.sed $$dir/pnr/final.def > $$dir/b0/final.def; \
	    ( $(call run_b0_layout,home_bank,$$dir/pnr/final.def,$$dir/b0/final.def,$$dir/pnr/hold,$$dir/layout.txt,) ) > $$dir/check.log 2>&1 \
	    && { echo "not detected: $$case passed"; failed=1; } \
	    || $(call expect_failure,$$case,$$dir/check.log,^$$(sed -n 's,^# expect ,,p' tests/cases/$$case.sed).*FAIL); \
	done; \
	dir=$(CASES_DIR)/b0_flat_stale; rm -rf $$dir; mkdir -p $$dir/home_bank/b0/handoff; \
	ln -s $(abspath $(call final_netlist,home_bank)) $$dir/home_bank/b0/final.v; \
	ln -s $(abspath $(call handoff_file,home_bank,SS.spef)) $$dir/home_bank/b0/handoff/home_bank.SS.spef; \
	touch $$dir/home_bank/b0/final.odb; \
	$(MAKE) --no-print-directory BUILD=$$dir check-b0-flat-home_bank-SS > $$dir/check.log 2>&1 \
	&& { echo "not detected: b0_flat_stale passed"; failed=1; } \
	|| $(call expect_failure,b0_flat_stale,$$dir/check.log,b0/handoff/home_bank.SS.spef is older than .*b0/final.odb); \
	test $$failed = 0

.PHONY: checks checks-b0 check-cases check-reset-visalia_cq
