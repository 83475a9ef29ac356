# Bench runs of the top in the four-state simulator, A0 and C0

BENCH_SIM_DIR = $(BUILD)/bench_sim
BENCH_SIM_MODELS = $(KIT)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT)/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v

# Runs of a design file's bench, each from its own argument file, with the first clock's period
# added last as sign-off adds it. A run passes when the simulator exits 0, no line says BENCH
# FAIL and the last line is BENCH PASS. RUNS is a pattern of the runs to take, and each pair
# SOURCE=COPY in SWAPS puts COPY in place of SOURCE.
# $(call run_bench_sim,DESIGN_JSON,DIR,RUNS,SWAPS)
define run_bench_sim
mkdir -p $(2); \
python3 scripts/bench_runs.py --design $(1) --out $(2) --runs '$(3)' --swap '$(4)' \
    --before rtl/macros/*.sv --after $(BENCH_SIM_MODELS) > $(2)/runs.txt || exit 1; \
failed=0; \
for name in $$(cat $(2)/runs.txt); do \
    $(call simulate,$(2)/$$name.f,$$(cat $(2)/top.txt),$(2)/$$name.log) < /dev/null; \
    status=$$?; last=$$(tail -n 1 $(2)/$$name.log); \
    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(2)/$$name.log; then \
        echo "PASS $$name"; \
    else \
        echo "FAIL $$name: simulator exit $$status"; grep -m3 "BENCH FAIL\|rror" $(2)/$$name.log; failed=1; \
    fi; \
done; \
test $$failed = 0
endef

bench-sim:
	@$(call run_bench_sim,design.json,$(BENCH_SIM_DIR)/a0,*,)

c0-bench-sim: c0-src
	@$(call run_bench_sim,designs/visalia_cq_c0.json,$(BENCH_SIM_DIR)/c0,*,)

# The snoop scan counts one core where one of each pair of cores 56 to 59 remains: the review
# run must fail.
BENCH_SIM_CASE_DIR = $(BENCH_SIM_DIR)/cases/scan_pair_node
check-bench-sim-cases:
	@mkdir -p $(BENCH_SIM_CASE_DIR); \
	sed -f tests/cases/scan_pair_node.sed rtl/home_bank/bank_snoop_scan.sv > $(BENCH_SIM_CASE_DIR)/bank_snoop_scan.sv; \
	failed=0; \
	( $(call run_bench_sim,design.json,$(BENCH_SIM_CASE_DIR),test=review,rtl/home_bank/bank_snoop_scan.sv=$(BENCH_SIM_CASE_DIR)/bank_snoop_scan.sv) ) \
	    > $(BENCH_SIM_CASE_DIR)/check.log 2>&1 \
	&& { echo "not detected: scan_pair_node passed"; failed=1; } \
	|| $(call expect_failure,scan_pair_node,$(BENCH_SIM_CASE_DIR)/check.log,^FAIL test=review); \
	test $$failed = 0

.PHONY: bench-sim c0-bench-sim check-bench-sim-cases
