# SPARE REPORT
# Groups, spare flip-flops and the reach from every core flip-flop to the
# nearest group, from the finished layout with its extracted wires at both
# corners. The report reads the files that are there and never starts a
# stage, so a missing one fails it. Core flops beyond the reach must be
# listed with a reason in the level's exception file.
.PHONY: $(LEVELS:%=spare-report-%) test-spare-report

SPARE_REACH_UM := 300
# FAIL lines shown here; the report holds them all
SPARE_FAIL_LINES ?= 40
SPARE_REPORT_DIR_dei_chan ?= build/dei_chan
SPARE_REPORT_DIR_dei_top ?= build/dei_top

# $(1) level, $(2) database, $(3) folder of its extracted wires, $(4) chain list
spare_env = $(LAYOUT_ENV_$(1)) $(CORNER_ENV_$(1)) CLOCK_TREE_BUILT=1 DB_IN=$(2) SPEF_DIR=$(3) CHAINS_FILE=$(4) \
	SPARE_EXCEPTIONS=flow/spare_exceptions_$(1).txt SPARE_REACH_UM=$(SPARE_REACH_UM) \
	SPARE_GROUP="$(SPARE_GROUP)" SPARE_TIE_CELL="$(SPARE_TIE_CELL)" SPARE_CLOCK_PORT="$(SPARE_CLOCK_PORT)" \
	SPARE_GRID="$(SPARE_GRID_$(1))" SPARE_OMIT="$(SPARE_OMIT_$(1))" SPARE_ROWS="$(SPARE_ROWS_$(1))" SPARE_COLUMNS_UM="$(SPARE_COLUMNS_UM_$(1))" \
	SPARE_BAND="$(SPARE_BAND_$(1))"

#   $(1) level
define spare_report_rules
spare-report-$(1):
	@mkdir -p $$(SPARE_REPORT_DIR_$(1))/reports
	@$$(call spare_env,$(1),$$(SPARE_REPORT_DIR_$(1))/final/$(1).odb,$$(SPARE_REPORT_DIR_$(1))/final,$$(SPARE_REPORT_DIR_$(1))/4_1_stitch_chains.tsv) \
		$$(call run_check,scripts/spare_report.tcl) > $$(SPARE_REPORT_DIR_$(1))/reports/spare_report.txt 2>&1; \
		status=$$$$?; report=$$(SPARE_REPORT_DIR_$(1))/reports/spare_report.txt; \
		grep -E '^(INFO|groups:|spare flops:|largest|core flops:|(slow|fast) corner:|Error)' $$$$report; \
		grep '^FAIL' $$$$report | grep -v '^FAIL spare report' | head -$$(SPARE_FAIL_LINES); \
		grep -E '^(PASS|FAIL) spare report' $$$$report; exit $$$$status
endef

$(foreach level,$(LEVELS),$(eval $(call spare_report_rules,$(level))))

# The report must fail on a copy of the finished partition without the
# group named here, and name that group. The copy's chain list leaves out
# the group's flops, so that the missing group is the fault.
SPARE_TEST_GROUP ?= spare_2_3
SPARE_TEST_DIR := build/tests/spare_report

test-spare-report:
	@mkdir -p $(SPARE_TEST_DIR)
	@DB_IN=build/dei_chan/final/dei_chan.odb DB_OUT=$(SPARE_TEST_DIR)/dei_chan.odb GROUP=$(SPARE_TEST_GROUP) \
		CHAINS=build/dei_chan/4_1_stitch_chains.tsv CHAINS_OUT=$(SPARE_TEST_DIR)/dei_chan_chains.tsv \
		$(call run_check,tests/spare_report/drop_group.tcl) > $(SPARE_TEST_DIR)/drop_group.log 2>&1 \
		|| { tail $(SPARE_TEST_DIR)/drop_group.log; exit 1; }
	@grep '^dropped' $(SPARE_TEST_DIR)/drop_group.log
	@if $(call spare_env,dei_chan,$(SPARE_TEST_DIR)/dei_chan.odb,build/dei_chan/final,$(SPARE_TEST_DIR)/dei_chan_chains.tsv) \
		$(call run_check,scripts/spare_report.tcl) > $(SPARE_TEST_DIR)/spare_report.txt 2>&1; then \
		tail -20 $(SPARE_TEST_DIR)/spare_report.txt; echo "spare report passed a layout without $(SPARE_TEST_GROUP)"; exit 1; fi
	@tail -1 $(SPARE_TEST_DIR)/spare_report.txt | grep '^FAIL spare report' \
		|| { tail -20 $(SPARE_TEST_DIR)/spare_report.txt; echo "spare report ended without a verdict"; exit 1; }
	@grep '^FAIL group $(SPARE_TEST_GROUP) is missing' $(SPARE_TEST_DIR)/spare_report.txt \
		|| { grep '^FAIL' $(SPARE_TEST_DIR)/spare_report.txt; echo "spare report did not name $(SPARE_TEST_GROUP)"; exit 1; }
	@echo "spare report failed the layout without $(SPARE_TEST_GROUP) as expected"
