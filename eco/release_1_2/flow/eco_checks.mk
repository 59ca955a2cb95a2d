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

# RELEASE 1.2: THE PROJECT'S CHECKS ON THE ECO'S LAYOUT
# Each check of release 1.1 runs again on the ECO's top (netlist, database,
# DEF and extracted wires in build/dei_top_eco/final) with release 1.1's
# partition, and on the patched RTL and bench. Reports go to
# build/dei_top_eco/reports.
ECO_FINAL := $(ECO_DIR)/final
ECO_REPORTS := $(ECO_DIR)/reports
ECO_CHAINS := $(ECO_REPORTS)/trace_chains.tsv
ECO_CHECKS := eco-trace-chains eco-scan-sim eco-scan-sim-fault eco-check-floorplan eco-channels eco-clock-report \
	eco-flat-timing eco-lane-timing eco-xprop-sim eco-slot-latency
.PHONY: eco-checks $(ECO_CHECKS)

# Every check runs, and those that failed are listed at the end.
eco-checks:
	@failed=""; \
	for check in $(ECO_CHECKS); do \
		echo "== $$check"; \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO checks failed:$$failed"; exit 1; fi; \
	echo "ECO checks: all $(words $(ECO_CHECKS)) passed"

# CHAIN TRACE OF THE ECO
# The chains traced from the ECO's database must equal the list that the
# ECO stage wrote.
$(ECO_CHAINS): $(ECO_FINAL)/dei_top.odb build/dei_chan/4_1_stitch_chains.tsv scripts/trace_chains.tcl
	@mkdir -p $(@D)
	@DB_IN=$< CHAINS_OUT=$@ $(trace_env) $(call run_check,scripts/trace_chains.tcl) > $(ECO_REPORTS)/trace_chains.txt 2>&1; \
		status=$$?; grep -E '^(FAIL|Error)' $(ECO_REPORTS)/trace_chains.txt; exit $$status

eco-trace-chains: $(ECO_CHAINS) $(ECO_FINAL)/dei_top_chains.tsv
	@grep -E '^(chain|PASS)' $(ECO_REPORTS)/trace_chains.txt
	@if ! cmp -s $(ECO_CHAINS) $(ECO_FINAL)/dei_top_chains.tsv; then \
		diff $(ECO_CHAINS) $(ECO_FINAL)/dei_top_chains.tsv > $(ECO_REPORTS)/trace_chains.diff; \
		echo "the ECO stage's chain list differs from the traced chains in $$(grep -c '^[<>]' $(ECO_REPORTS)/trace_chains.diff) lines:"; \
		head -20 $(ECO_REPORTS)/trace_chains.diff; exit 1; fi
	@echo "the ECO stage's chain list equals the traced chains"

# SCAN SHIFT SIMULATION
# The ECO's netlist with its traced chains, over release 1.1's stitched
# partition. The fault run breaks the scan input of ECO_SCAN_FAULT_FLOP,
# which the ECO's rules set to one of the flops that it adds to chain 1.
# The default is a flop of the register unit that release 1.1 already has
# in chain 1, so that the run also works on a top without the ECO.
ECO_SCAN_FAULT_CHAIN ?= 1
ECO_SCAN_FAULT_FLOP ?= u_regs.irq_enable[11]
eco_scan_sim = $(MAKE) --no-print-directory $(1) SCAN_NETLIST_dei_top=$(ECO_FINAL)/dei_top.v \
	SCAN_CHAINS_dei_top=$(ECO_CHAINS) SCAN_DIR_dei_top=$(ECO_REPORTS)/scan_sim

eco-scan-sim: $(ECO_CHAINS)
	@$(call eco_scan_sim,scan-sim-dei_top)

eco-scan-sim-fault: $(ECO_CHAINS)
	@awk -F '\t' -v name='$(ECO_SCAN_FAULT_FLOP)' '$$1 == "flop" { plain = $$4; gsub(/\\/, "", plain); \
		if (plain == name || index(plain, name "$$") == 1) found = 1 } END { exit !found }' \
		build/dei_top/4_1_stitch_chains.tsv && echo "note: $(ECO_SCAN_FAULT_FLOP) is a flop of release 1.1, not one that the ECO adds" || true
	@$(call eco_scan_sim,scan-sim-fault-dei_top) SCAN_FAULT=link SCAN_FAULT_CHAIN=$(ECO_SCAN_FAULT_CHAIN) \
		SCAN_FAULT_FLOP='$(ECO_SCAN_FAULT_FLOP)'

# FLOORPLAN, CHANNELS AND CLOCKS
# The floorplan check reads the ECO's DEF, chain rule included; the
# channels and the clock report its database, the latter with its
# extracted wires and release 1.1's partition clock report.
eco-check-floorplan:
	@$(MAKE) --no-print-directory check-floorplan-dei_top FLOORPLAN_DEF_dei_top=$(ECO_FINAL)/dei_top.def \
		FLOORPLAN_REPORTS_dei_top=$(ECO_REPORTS)

eco-channels:
	@$(MAKE) --no-print-directory channels-dei_top CHANNELS_DB=$(ECO_FINAL)/dei_top.odb CHANNELS_REPORTS=$(ECO_REPORTS)

eco-clock-report:
	@$(MAKE) --no-print-directory clock-report-dei_top CLOCK_REPORT_STAGE=final CLOCK_REPORT_DIR_dei_top=$(ECO_DIR)

# TIMING
# Flat timing in both modes at both corners, and the top's lane table, from
# the ECO's netlist and extracted wires with release 1.1's partition.
eco-flat-timing:
	@$(MAKE) --no-print-directory flat-timing FLAT_TOP_STAGE=final FLAT_TOP_DIR=$(ECO_DIR)

eco-lane-timing:
	@$(MAKE) --no-print-directory lane-timing-dei_top FLAT_TOP_STAGE=final FLAT_TOP_DIR=$(ECO_DIR)

# RTL AND BENCH
# The four-state run and the slot at long read latency take the patched
# RTL, and the slot run the patched bench, from build/eco/src.
ECO_SIM_RTL = $(addprefix $(ECO_SRC)/,$(RTL_dei_chan) $(filter-out $(RTL_COMMON),$(RTL_dei_top)))

eco-xprop-sim: $(ECO_SRC)/stamp
	@$(MAKE) --no-print-directory xprop-sim-dei_top XPROP_DIR=$(ECO_REPORTS)/xprop XPROP_RTL_dei_top="$(ECO_SIM_RTL)"

eco-slot-latency: $(ECO_SRC)/stamp
	@$(MAKE) --no-print-directory slot-latency SLOT_BENCH=$(ECO_SRC)/tb SLOT_RTL="$(ECO_SIM_RTL)" \
		SLOT_DIR=$(ECO_REPORTS)/slot_latency
