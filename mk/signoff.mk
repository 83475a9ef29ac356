# Whole sign-off of every stepping of every level from a clean checkout, outside CI

SIGNOFF_JOBS ?= 7
SIGNOFF_PARALLEL ?= 2
# --record renews runs/signoff.csv from these runs, --release applies the release bars
SIGNOFF_FLAGS ?=
SIGNOFF_DIR = $(BUILD)/signoff
SIGNOFF_CONFIGS := home_bank post_engine visalia_cq home_bank_b0 post_engine_b0 visalia_cq_b0 \
	home_bank_c0 post_engine_c0 visalia_cq_c0

# Every layout and hand-off view that the configurations read: A0 first, then B0 from it, then
# C0 from B0
signoff-views: route-home_bank route-post_engine handoff route-visalia_cq handoff-visalia_cq \
	b0-home_bank b0-post_engine handoff-b0-home_bank handoff-b0-post_engine b0-visalia_cq handoff-b0-visalia_cq \
	c0-home_bank c0-post_engine handoff-c0-home_bank handoff-c0-post_engine c0-visalia_cq
.PHONY: signoff-views

# One run of one configuration. The verdict line goes to NAME.verdict whatever it is, so that
# every run goes ahead, and the summary judges them together.
signoff-run-%:
	@mkdir -p $(SIGNOFF_DIR)
	@echo "sign-off: $* started $$(date +%H:%M:%S)"
	@signoff run signoff/$*.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/$* > $(SIGNOFF_DIR)/$*.log 2>&1; \
	status=$$?; grep -h "^SIGNOFF " $(SIGNOFF_DIR)/$*.log > $(SIGNOFF_DIR)/$*.verdict \
	|| echo "SIGNOFF FAIL $*: no verdict, exit $$status" > $(SIGNOFF_DIR)/$*.verdict; \
	echo "sign-off: $* ended $$(date +%H:%M:%S): $$(cat $(SIGNOFF_DIR)/$*.verdict)"

# Partitions first, since each top reads its partitions' verdicts and power. The two tops run
# one after the other for memory.
signoff-run-visalia_cq: signoff-run-home_bank signoff-run-post_engine
signoff-run-visalia_cq_b0: signoff-run-home_bank_b0 signoff-run-post_engine_b0 | signoff-run-visalia_cq
signoff-run-visalia_cq_c0: signoff-run-home_bank_c0 signoff-run-post_engine_c0 | signoff-run-visalia_cq_b0

signoff-runs: $(addprefix signoff-run-,$(SIGNOFF_CONFIGS))
.PHONY: signoff-runs

signoff: signoff-views
	@rm -f $(SIGNOFF_DIR)/*.verdict
	@$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-runs
	@status=0; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory checks-b0 || status=1; \
	$(MAKE) --no-print-directory checks-c0 || status=1; \
	echo; for config in $(SIGNOFF_CONFIGS); do cat $(SIGNOFF_DIR)/$$config.verdict; done; \
	echo; cat $(CHECKS_DIR)/summary.txt $(CHECKS_DIR)/b0_summary.txt $(CHECKS_DIR)/c0_summary.txt; \
	for config in $(SIGNOFF_CONFIGS); do grep -q "^SIGNOFF PASS" $(SIGNOFF_DIR)/$$config.verdict || status=1; done; \
	exit $$status

.PHONY: signoff
