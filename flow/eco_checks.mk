# SCAN CHAIN TRACE
# The chains of a routed top, traced from its connections in the format of
# the stitch stage's list. The trace must give release 1.1's stitched
# chains from its finished top, and fail on two copies of that database
# with chain 1 broken: one flop feeding two scan inputs (fork), and three
# flops in a ring (loop).
trace_env = PARTITION_CHAINS=build/dei_chan/4_1_stitch_chains.tsv
TRACE_TEST_CHAIN := 1
TRACE_TEST_POSITION := 101
TRACE_TEST_DIR := build/tests/trace_chains
.PHONY: test-trace-chains

test-trace-chains: build/dei_top/final/dei_top.odb build/dei_top/4_1_stitch_chains.tsv build/dei_chan/4_1_stitch_chains.tsv
	@mkdir -p $(TRACE_TEST_DIR)
	@DB_IN=$< CHAINS_OUT=$(TRACE_TEST_DIR)/dei_top_chains.tsv $(trace_env) $(call run_check,scripts/trace_chains.tcl) \
		> $(TRACE_TEST_DIR)/good.log 2>&1 || { tail -20 $(TRACE_TEST_DIR)/good.log; exit 1; }
	@grep '^PASS' $(TRACE_TEST_DIR)/good.log
	@cmp $(TRACE_TEST_DIR)/dei_top_chains.tsv build/dei_top/4_1_stitch_chains.tsv \
		|| { echo "chains traced from release 1.1's finished top differ from its stitched list"; exit 1; }
	@echo "chains traced from release 1.1's finished top equal its stitched list"
	@$(call bad_chains,fork,^FAIL chain $(TRACE_TEST_CHAIN) forks at )
	@$(call bad_chains,loop,^FAIL loop of 3 elements: )

#   $(1) fault, $(2) line that the trace must print
define bad_chains
DB_IN=$< DB_OUT=$(TRACE_TEST_DIR)/$(1).odb CHAINS=build/dei_top/4_1_stitch_chains.tsv CHAIN=$(TRACE_TEST_CHAIN) \
	POSITION=$(TRACE_TEST_POSITION) FAULT=$(1) $(call run_check,tests/trace_chains/break.tcl) > $(TRACE_TEST_DIR)/$(1)_make.log 2>&1 \
	|| { tail $(TRACE_TEST_DIR)/$(1)_make.log; exit 1; }; \
if DB_IN=$(TRACE_TEST_DIR)/$(1).odb CHAINS_OUT=$(TRACE_TEST_DIR)/$(1).tsv $(trace_env) \
	$(call run_check,scripts/trace_chains.tcl) > $(TRACE_TEST_DIR)/$(1).log 2>&1; then \
	cat $(TRACE_TEST_DIR)/$(1).log; echo "chain trace passed a database with a $(1)"; exit 1; fi; \
grep -q '$(2)' $(TRACE_TEST_DIR)/$(1).log || { cat $(TRACE_TEST_DIR)/$(1).log; echo "chain trace missed the $(1)"; exit 1; }; \
echo "chain trace failed the database with a $(1) as expected:"; grep '^FAIL' $(TRACE_TEST_DIR)/$(1).log
endef
