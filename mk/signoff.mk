# Whole sign-off of every level from a clean checkout, outside CI

SIGNOFF_JOBS ?= 8

# Partitions first: the top takes their verdicts and power from their own runs.
signoff: route-home_bank route-post_engine handoff route-visalia_cq handoff-visalia_cq
	@status=0; \
	for level in home_bank post_engine visalia_cq; do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(MAKE) checks || status=1; \
	exit $$status

.PHONY: signoff
