# SCAN CHAIN TRACE
# The chains of a finished level, traced from its connections and written
# in the format of the stitch stage's list, which they must equal. The top
# reads the clock pin of each partition chain from the partition's list.
TRACE_PARTITION_CHAINS := build/dei_chan/4_1_stitch_chains.tsv
TRACE_INPUTS_dei_chan = build/dei_chan/final/dei_chan.odb build/dei_chan/4_1_stitch_chains.tsv
TRACE_INPUTS_dei_top = build/dei_top/final/dei_top.odb build/dei_top/4_1_stitch_chains.tsv $(TRACE_PARTITION_CHAINS)
trace_env_dei_chan :=
trace_env_dei_top := PARTITION_CHAINS=$(TRACE_PARTITION_CHAINS)
.PHONY: $(LEVELS:%=trace-chains-%) test-trace-chains

#   $(1) level
define trace_chains_rules
trace-chains-$(1): $$(TRACE_INPUTS_$(1))
	@mkdir -p build/$(1)/reports
	@rm -f build/$(1)/reports/trace_chains.tsv
	@DB_IN=$$< CHAINS_OUT=build/$(1)/reports/trace_chains.tsv $$(trace_env_$(1)) $$(call run_check,scripts/trace_chains.tcl) \
		> build/$(1)/reports/trace_chains.txt 2>&1; \
		status=$$$$?; grep -E '^(chain|PASS|FAIL|Error)' build/$(1)/reports/trace_chains.txt; \
		[ $$$$status -eq 0 ] && [ -f build/$(1)/reports/trace_chains.tsv ] || exit 1
	@if ! cmp -s build/$(1)/reports/trace_chains.tsv build/$(1)/4_1_stitch_chains.tsv; then \
		diff build/$(1)/reports/trace_chains.tsv build/$(1)/4_1_stitch_chains.tsv > build/$(1)/reports/trace_chains.diff; \
		lines=$$$$(grep -c '^[<>]' build/$(1)/reports/trace_chains.diff); \
		echo "FAIL chains traced from the finished $(1) differ from the stitch stage's list in $$$$lines lines:"; \
		head -20 build/$(1)/reports/trace_chains.diff; exit 1; fi
	@echo "PASS chains traced from the finished $(1) equal the stitch stage's list"
endef

$(foreach level,$(LEVELS),$(eval $(call trace_chains_rules,$(level))))

# FAULT TEST
# Copies of each level's finished database with one chain broken after
# the given position: one flop feeding two scan inputs (fork), and three
# flops in a ring (loop). The trace must fail on both and name the fault.
TRACE_TEST_CHAIN_dei_chan := 0
TRACE_TEST_CHAIN_dei_top := 1
TRACE_TEST_POSITION := 101
TRACE_TEST_DIR := build/tests/trace_chains

test-trace-chains: $(LEVELS:%=trace-chains-%)
	@mkdir -p $(TRACE_TEST_DIR)
	@$(foreach level,$(LEVELS), \
		$(call bad_chains,$(level),fork,^FAIL chain $(TRACE_TEST_CHAIN_$(level)) forks at ) && \
		$(call bad_chains,$(level),loop,^FAIL loop of 3 elements: ) &&) true

#   $(1) level, $(2) fault, $(3) line that the trace must print
define bad_chains
( DB_IN=build/$(1)/final/$(1).odb DB_OUT=$(TRACE_TEST_DIR)/$(1)_$(2).odb CHAINS=build/$(1)/4_1_stitch_chains.tsv \
	CHAIN=$(TRACE_TEST_CHAIN_$(1)) POSITION=$(TRACE_TEST_POSITION) FAULT=$(2) $(call run_check,tests/trace_chains/break.tcl) \
	> $(TRACE_TEST_DIR)/$(1)_$(2)_make.log 2>&1 || { tail $(TRACE_TEST_DIR)/$(1)_$(2)_make.log; exit 1; }; \
if DB_IN=$(TRACE_TEST_DIR)/$(1)_$(2).odb CHAINS_OUT=$(TRACE_TEST_DIR)/$(1)_$(2).tsv $(trace_env_$(1)) \
	$(call run_check,scripts/trace_chains.tcl) > $(TRACE_TEST_DIR)/$(1)_$(2).log 2>&1; then \
	cat $(TRACE_TEST_DIR)/$(1)_$(2).log; echo "chain trace passed $(1) with a $(2)"; exit 1; fi; \
grep -q '$(3)' $(TRACE_TEST_DIR)/$(1)_$(2).log || { cat $(TRACE_TEST_DIR)/$(1)_$(2).log; echo "chain trace missed the $(2) in $(1)"; exit 1; }; \
echo "chain trace failed $(1) with a $(2) as expected:"; grep '^FAIL' $(TRACE_TEST_DIR)/$(1)_$(2).log )
endef
