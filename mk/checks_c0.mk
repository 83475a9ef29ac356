# Own checks of the C0 stepping: each changed partition's layout against its routed B0 layout,
# and flat timing with the B0 constraints on the C0 netlists and parasitics. The top keeps its
# B0 layout and is timed with its partitions' C0 views.

c0_final_file = $(BUILD)/$(1)/c0/final.$(2)
c0_view_file = $(BUILD)/$(1)/c0/handoff/$(1).$(2)
c0_own_netlist = $(if $(filter visalia_cq,$(1)),$(call b0_final_file,$(1),v),$(call c0_final_file,$(1),v))
c0_own_spef = $(if $(filter visalia_cq,$(1)),- $(call b0_view_file,$(1),$(2).spef) $(call b0_final_file,$(1),odb),- $(call c0_view_file,$(1),$(2).spef) $(call c0_final_file,$(1),odb))
c0_level_netlists = $(call c0_own_netlist,$(1)) $(foreach partition,$(call level_partitions,$(1)),$(call c0_view_file,$(partition),v))
c0_level_spefs = $(call c0_own_spef,$(1),$(2)) \
	$(foreach partition,$(call level_partitions,$(1)),$(partition) $(call c0_view_file,$(partition),$(2).spef) $(call c0_final_file,$(partition),odb))

define c0_check_rules
$(if $(filter visalia_cq,$(1)),,
check-c0-layout-$(1):
	@export B0_STEPPING=C0 B0_ORIGIN_DEF=$$(call final_def,$(1)); \
	$$(call run_b0_layout,$(1),$$(call b0_final_file,$(1),def),$$(call c0_final_file,$(1),def),$$(call hold_snapshots,$(1)),\
	    $$(CHECKS_DIR)/$(1)/c0/layout.txt,)
)

$(foreach corner,$(CHECK_CORNERS),
check-c0-flat-$(1)-$(corner):
	@$$(call run_flat_timing,$(1),$(corner),sdc/$(1).func.b0.sdc,$$(CHECKS_DIR)/$(1)/c0/flat,\
	    $$(call c0_level_netlists,$(1)),$$(call c0_level_spefs,$(1),$(corner)))
)

check-c0-scan-$(1): $$(CELL_MODEL_DIR)/models.f
	@$$(call run_scan_check,$(1),$$(CHECKS_DIR)/$(1)/c0/scan,$$(call c0_level_netlists,$(1)))

check-c0-$(1):
	@failed=0; \
	for target in $(if $(filter visalia_cq,$(1)),,check-c0-layout-$(1)) $(foreach corner,$(CHECK_CORNERS),check-c0-flat-$(1)-$(corner)); do \
	    $$(MAKE) --no-print-directory $$$$target || failed=1; \
	done; \
	test $$$$failed = 0

.PHONY: check-c0-$(1) check-c0-layout-$(1) check-c0-scan-$(1) $(foreach corner,$(CHECK_CORNERS),check-c0-flat-$(1)-$(corner))
endef
$(foreach level,$(CHECK_LEVELS),$(eval $(call c0_check_rules,$(level))))

# Control outputs around core and AHB resets, on the patched RTL
C0_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/visalia_cq_c0.json'))['files']))")

check-c0-reset-visalia_cq: c0-src
	@$(call run_reset_outputs,$(CHECKS_DIR)/visalia_cq/c0/reset,$(C0_RTL_FILES))
.PHONY: check-c0-reset-visalia_cq

C0_CHECK_TARGETS := $(foreach level,$(CHECK_LEVELS),check-c0-$(level) check-c0-scan-$(level)) check-c0-reset-visalia_cq

checks-c0:
	@$(call run_check_group,$(C0_CHECK_TARGETS),$(CHECKS_DIR)/c0_summary.txt)
.PHONY: checks-c0
