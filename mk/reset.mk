# Control outputs of the routed top around reset, on its netlists of each stepping

RESET_GATES_DIR = $(CHECKS_DIR)/visalia_cq/reset_gates
RESET_GATES_SECONDS := 900
top_partition_netlists = $(filter-out $(call final_netlist,visalia_cq),$(call level_netlists,visalia_cq))

# The netlists run zero-delay from X, with the testbench and sequence of the RTL run.
# $(call run_reset_gates,DIR,NETLISTS)
define run_reset_gates
mkdir -p $(1); \
for netlist in $(2); do $(call need,$$netlist,reset outputs on gates); done; \
{ cat $(CELL_MODEL_DIR)/models.f; \
  for file in rtl/macros/*.sv $(2) scripts/reset_outputs_tb.sv; do realpath $$file; done; } > $(1)/files.f; \
$(call simulate_netlist_within,$(RESET_GATES_SECONDS),$(1)/files.f,reset_outputs_tb,$(1)/sim.log); \
status=$$?; grep "^RESET" $(1)/sim.log | sed 's/^RESET //' | tee $(1)/report.txt; \
if [ $$status -eq 124 ]; then echo "FAIL reset outputs on gates: no result after $(RESET_GATES_SECONDS) s"; exit 1; fi; \
if [ $$status -ne 0 ] || ! grep -q "^RESET PASS" $(1)/sim.log; then \
    grep -m5 -i "error" $(1)/sim.log; echo "FAIL reset outputs on gates: simulator exit $$status"; exit 1; \
fi
endef

check-reset-gates-visalia_cq: $(CELL_MODEL_DIR)/models.f
	@$(call run_reset_gates,$(RESET_GATES_DIR),$(call level_netlists,visalia_cq))

# B0, and C0 with the top's B0 netlist over the partitions' C0 netlists
check-b0-reset-gates-visalia_cq: $(CELL_MODEL_DIR)/models.f
	@$(call run_reset_gates,$(CHECKS_DIR)/visalia_cq/b0/reset_gates,$(call b0_level_netlists,visalia_cq))

check-c0-reset-gates-visalia_cq: $(CELL_MODEL_DIR)/models.f
	@$(call run_reset_gates,$(CHECKS_DIR)/visalia_cq/c0/reset_gates,$(call c0_level_netlists,visalia_cq))

# Bad inputs
check-reset-gates-cases: $(CELL_MODEL_DIR)/models.f
	@$(call need,$(call final_netlist,visalia_cq),reset gates cases)
	@failed=0; \
	dir=$(CASES_DIR)/reset_gates_ungated_credit; mkdir -p $$dir; \
	sed -f tests/cases/reset_gates_ungated_credit.sed $(call final_netlist,visalia_cq) > $$dir/final.v; \
	if cmp -s $(call final_netlist,visalia_cq) $$dir/final.v; then \
	    echo "not detected: reset_gates_ungated_credit changed nothing in the netlist"; failed=1; \
	else \
	    ( $(call run_reset_gates,$$dir,$$dir/final.v $(top_partition_netlists)) ) > $$dir/check.log 2>&1 \
	    && { echo "not detected: reset_gates_ungated_credit passed"; failed=1; } \
	    || $(call expect_failure,reset_gates_ungated_credit,$$dir/check.log,chi_rxreq_lcrdv *[1-9]); \
	fi; \
	dir=$(CASES_DIR)/reset_gates_no_top; mkdir -p $$dir; \
	( $(call run_reset_gates,$$dir,$$dir/absent/final.v $(top_partition_netlists)) ) > $$dir/check.log 2>&1 \
	&& { echo "not detected: reset_gates_no_top passed"; failed=1; } \
	|| $(call expect_failure,reset_gates_no_top,$$dir/check.log,absent/final.v is missing); \
	test $$failed = 0

.PHONY: check-reset-gates-visalia_cq check-b0-reset-gates-visalia_cq check-c0-reset-gates-visalia_cq check-reset-gates-cases

CHECK_TARGETS += check-reset-gates-visalia_cq
B0_CHECK_TARGETS += check-b0-reset-gates-visalia_cq
C0_CHECK_TARGETS += check-c0-reset-gates-visalia_cq
check-cases: check-reset-gates-cases

# Bad inputs on the RTL: the AHB slave without one of its reset forces, each seen busy in reset,
# and with a reset that leaves HREADYOUT's flop low, seen to move at release
reset_ahb_cases := reset_ungated_hreadyout:"ahb_hreadyout *0 *[1-9]" reset_ungated_hresp:"ahb_hresp *0 *[1-9]" \
    reset_ready_kept:"ahb_hreadyout *[0-9][0-9]* *0 *[1-9]"

check-reset-ahb-cases:
	@mkdir -p $(CASES_DIR)
	@failed=0; \
	for entry in $(reset_ahb_cases); do \
	    case=$${entry%%:*}; pattern=$$(echo "$${entry#*:}" | tr -d '"'); \
	    dir=$(CASES_DIR)/$$case; mkdir -p $$dir; \
	    sed -f tests/cases/$$case.sed rtl/top/ahb_slave.sv > $$dir/ahb_slave.sv; \
	    if cmp -s rtl/top/ahb_slave.sv $$dir/ahb_slave.sv; then \
	        echo "not detected: $$case changed nothing in the RTL"; failed=1; continue; \
	    fi; \
	    ( $(call run_reset_outputs,$$dir,$(filter-out rtl/top/ahb_slave.sv,$(RTL_FILES)) $$dir/ahb_slave.sv) ) > $$dir/check.log 2>&1 \
	    && { echo "not detected: $$case passed"; failed=1; continue; }; \
	    $(call expect_failure,$$case,$$dir/check.log,$$pattern); \
	done; \
	test $$failed = 0

.PHONY: check-reset-ahb-cases
check-cases: check-reset-ahb-cases
