# Register bridge under the core reset rule: the top's mutant survivor 25 proved equal to the
# RTL at the bridge's ports, no command run after a core reset that was launched before it, and
# a core reset that meets a command still reachable under the rule. Outside CI.

BRIDGE_PROOF_DIR = $(BUILD)/bridge_reset
prove_bridge = scripts/prove_bridge_reset.sh

prove-bridge-reset:
	@$(prove_bridge) --check equal --edit tests/cases/bridge_command_post_reset.sed $(BRIDGE_PROOF_DIR)/survivor_25
	@$(prove_bridge) --check stale $(BRIDGE_PROOF_DIR)/no_stale_command
	@$(prove_bridge) --check reach $(BRIDGE_PROOF_DIR)/reset_meets_command

# Bad inputs
# The two short_reset cases drop the reset rule: survivor 25 then differs at the ports, and the
# RTL runs a command launched before a core reset that ended before hclk rose.
# $(call bridge_case,NAME,OPTIONS,EXPECTED)
define bridge_case
$(prove_bridge) $(2) $(CASES_DIR)/bridge_$(1) > $(CASES_DIR)/bridge_$(1).log 2>&1; \
$(call expect_failure,bridge_$(1),$(CASES_DIR)/bridge_$(1).log,^FAIL bridge_$(1): $(3));
endef

check-bridge-reset-cases:
	@mkdir -p $(CASES_DIR)
	@failed=0; \
	$(call bridge_case,command_post_zero,--edit tests/cases/bridge_command_post_zero.sed,outputs differ at step) \
	$(call bridge_case,request_no_reset,--edit tests/cases/bridge_request_no_reset.sed,outputs differ at step) \
	$(call bridge_case,request_no_reset_stale,--check stale --edit tests/cases/bridge_request_no_reset.sed,stale command at step) \
	$(call bridge_case,launch_ignored,--check reach --edit tests/cases/bridge_launch_ignored.sed,not reached) \
	$(call bridge_case,survivor_25_short_reset,--edit tests/cases/bridge_command_post_reset.sed --short-resets,outputs differ at step) \
	$(call bridge_case,short_reset_stale,--check stale --short-resets,stale command at step) \
	test $$failed = 0

.PHONY: prove-bridge-reset check-bridge-reset-cases

check-cases: check-bridge-reset-cases
