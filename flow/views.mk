# BLOCK VIEWS
# The finished top as a hard block for the chip: its GDS with the
# partitions inside, a LEF abstract, Liberty of the functional mode at the
# slow and the fast corner, the final netlist, its extracted wires at every
# view corner and one SDC for each mode.
BLOCK_VIEWS := build/views
BLOCK_WORK := build/dei_top/views
BLOCK_FINAL := build/dei_top/final
BLOCK_SOURCE := build/dei_top/8_finish.odb
BLOCK_LOGS := build/dei_top/logs
BLOCK_CHECK := build/check_views
BLOCK_LIB_CORNERS := slow fast
BLOCK_MODES := func shift

BLOCK_VIEW_FILES := $(BLOCK_VIEWS)/dei_top.gds $(BLOCK_VIEWS)/dei_top.lef \
	$(BLOCK_LIB_CORNERS:%=$(BLOCK_VIEWS)/dei_top_%.lib) $(BLOCK_VIEWS)/dei_top.v \
	$(VIEW_CORNERS:%=$(BLOCK_VIEWS)/dei_top_%.spef) $(BLOCK_MODES:%=$(BLOCK_VIEWS)/dei_top_%.sdc)

.PHONY: views check-views test-check-views lane-table
views: $(BLOCK_VIEW_FILES)

$(VIEW_CORNERS:%=$(BLOCK_FINAL)/dei_top_%.spef): $(BLOCK_SOURCE)
	@test -f $@

# The finish stage's GDS already holds the partition's layout, merged from
# its own GDS.
$(BLOCK_VIEWS)/dei_top.gds $(BLOCK_VIEWS)/dei_top.v: $(BLOCK_VIEWS)/%: $(BLOCK_FINAL)/%
	@mkdir -p $(@D)
	@cp $< $@

$(BLOCK_VIEWS)/dei_top_%.spef: $(BLOCK_FINAL)/dei_top_%.spef
	@mkdir -p $(@D)
	@cp $< $@

# LIBERTY AND LEF
# One session for each corner, as for the partition's views. The slow
# session writes the LEF as well.
#   $(1) corner
define block_view_rules
$(BLOCK_WORK)/$(1).key: $(BLOCK_FINAL)/dei_top.odb $(BLOCK_FINAL)/dei_top_$(1).spef \
		$$(filter build/%,$$(call corner_libs,dei_top,$(1))) FORCE
	@mkdir -p $(BLOCK_WORK) $(BLOCK_LOGS)
	@flow/stamp.sh $$@ "$$(LATE_SETTINGS)" flow/abstract.tcl flow/load.tcl constraints/dei_top_func.sdc \
		$$(call corner_libs,dei_top,$(1)) $(BLOCK_FINAL)/dei_top.odb $(BLOCK_FINAL)/dei_top_$(1).spef

$(BLOCK_WORK)/dei_top_$(1).lib: $(BLOCK_WORK)/$(1).key
	@echo "views of dei_top, $(1) corner"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV_dei_top) LIB_FILES="$$(call corner_libs,dei_top,$(1))" CORNER=$(1) CLOCK_TREE_BUILT=1 \
		DB_IN=$(BLOCK_FINAL)/dei_top.odb SPEF_FILE=$(BLOCK_FINAL)/dei_top_$(1).spef VIEW_LIB=$$@ \
		$(if $(filter slow,$(1)),VIEW_LEF=$(BLOCK_WORK)/dei_top.lef) \
		$$(call run_layout,flow/abstract.tcl,$(BLOCK_LOGS)/views_$(1).log); \
	echo "views of dei_top, $(1) corner: $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach corner,$(BLOCK_LIB_CORNERS),$(eval $(call block_view_rules,$(corner))))

$(BLOCK_WORK)/dei_top.lef: $(BLOCK_WORK)/dei_top_slow.lib
	@test -f $@

$(BLOCK_VIEWS)/dei_top_%.lib: $(BLOCK_WORK)/dei_top_%.lib
	@mkdir -p $(@D)
	@cp $< $@

$(BLOCK_VIEWS)/dei_top.lef: $(BLOCK_WORK)/dei_top.lef
	@mkdir -p $(@D)
	@cp $< $@

# SDC
# Each mode's constraints are read on the final layout with its extracted
# wires at both corners and written back as plain SDC.
#   $(1) mode
define block_sdc_rules
$(BLOCK_WORK)/$(1)_sdc.key: $(BLOCK_FINAL)/dei_top.odb $(CORNERS:%=$(BLOCK_FINAL)/dei_top_%.spef) \
		$$(filter build/%,$$(foreach corner,$$(CORNERS),$$(call corner_libs,dei_top,$$(corner)))) FORCE
	@mkdir -p $(BLOCK_WORK) $(BLOCK_LOGS)
	@flow/stamp.sh $$@ "$$(CORNERS)" flow/block_sdc.tcl flow/parasitics.tcl constraints/dei_top_$(1).sdc \
		$$(foreach corner,$$(CORNERS),$$(call corner_libs,dei_top,$$(corner))) $(BLOCK_FINAL)/dei_top.odb \
		$(CORNERS:%=$(BLOCK_FINAL)/dei_top_%.spef)

$(BLOCK_VIEWS)/dei_top_$(1).sdc: $(BLOCK_WORK)/$(1)_sdc.key
	@mkdir -p $$(@D)
	@echo "constraints of dei_top, $(1) mode"
	@CORNERS="$$(CORNERS)" $$(foreach corner,$$(CORNERS),LIB_FILES_$$(corner)="$$(call corner_libs,dei_top,$$(corner))") \
		DB_IN=$(BLOCK_FINAL)/dei_top.odb SPEF_BASE=$(BLOCK_FINAL)/dei_top SDC_FILE=constraints/dei_top_$(1).sdc \
		SDC_OUT=$$@ $$(call run_layout,flow/block_sdc.tcl,$(BLOCK_LOGS)/views_$(1)_sdc.log)
endef

$(foreach mode,$(BLOCK_MODES),$(eval $(call block_sdc_rules,$(mode))))

# VIEW CHECK
# Every view is read back. KLayout reads the GDS and the text views are
# parsed, then the timer reads the netlist with each corner's SPEF and each
# mode's plain SDC, whose timing must be that of the source constraints,
# and the Liberty cell, whose lane slack must be the netlist's.
VIEW_CHECK_SDC_TOLERANCE_NS := 0.001
VIEW_CHECK_MODEL_TOLERANCE_NS := 0.02
VIEW_CHECK_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/dei_chan_$(corner).lib)
# Both levels offer their TopMetal1 straps as supply pins over their whole
# outline; the straps of the two supplies alternate about 30 um apart.
VIEW_CHECK_SUPPLY_LAYER := TopMetal1
VIEW_CHECK_STRAP_GAP_UM := 100

# The netlist's environment: $(1) corners, $(2) folder of the views
view_check_netlist = CHECK_ROLE=netlist BLOCK=dei_top CORNERS="$(1)" NETLIST=$(2)/dei_top.v \
	$(foreach corner,$(1),LIB_FILES_$(corner)="$(call corner_libs,dei_top,$(corner))" SPEF_$(corner)=$(2)/dei_top_$(corner).spef)

# One session: $(1) folder of the check, $(2) name, $(3) environment
view_check_session = $(3) FIGURES_OUT=$(1)/$(2).txt $(call run_check,scripts/check_views.tcl) > $(1)/$(2).log 2>&1 \
	|| status=1; grep -E '^(PASS|FAIL|Error)' $(1)/$(2).log || { tail -5 $(1)/$(2).log; status=1; };

#   $(1) folder of the views, $(2) folder of the check
define view_check
mkdir -p $(2); status=0; \
$(PYTHON_EXE) scripts/check_views.py --views $(1) --block dei_top --partition $(PARTITION) \
	--partition-lef $(VIEWS)/dei_chan.lef --lib-corners $(BLOCK_LIB_CORNERS) --spef-corners $(VIEW_CORNERS) \
	--modes $(BLOCK_MODES) --wrapper $(2)/model.v --supply-layer $(VIEW_CHECK_SUPPLY_LAYER) \
	--strap-gap-um $(VIEW_CHECK_STRAP_GAP_UM) > $(2)/files.log 2>&1 || status=1; \
grep -E '^(PASS|FAIL)' $(2)/files.log || { tail -5 $(2)/files.log; status=1; }; \
$(foreach mode,$(BLOCK_MODES), \
	$(call view_check_session,$(2),source_$(mode),$(call view_check_netlist,$(CORNERS),$(1)) \
		SDC_FILE=constraints/dei_top_$(mode).sdc) \
	$(call view_check_session,$(2),plain_$(mode),$(call view_check_netlist,$(CORNERS),$(1)) \
		SDC_FILE=$(1)/dei_top_$(mode).sdc REFERENCE=$(2)/source_$(mode).txt \
		SDC_TOLERANCE_NS=$(VIEW_CHECK_SDC_TOLERANCE_NS))) \
$(call view_check_session,$(2),typ,$(call view_check_netlist,$(filter-out $(CORNERS),$(VIEW_CORNERS)),$(1)) \
	SDC_FILE=$(1)/dei_top_func.sdc) \
$(foreach corner,$(BLOCK_LIB_CORNERS), \
	$(call view_check_session,$(2),model_$(corner),CHECK_ROLE=model BLOCK=dei_top CORNER=$(corner) \
		LIB_FILES="$(call timing_libs,$(corner))" MODEL_LIB=$(1)/dei_top_$(corner).lib WRAPPER=$(2)/model.v SDC_FILE=$(1)/dei_top_func.sdc \
		REFERENCE=$(2)/plain_func.txt MODEL_TOLERANCE_NS=$(VIEW_CHECK_MODEL_TOLERANCE_NS))) \
echo "view check of $(1): $$(cat $(2)/*.log | grep -c -E '^(FAIL|Error)') failures"; \
exit $$status
endef

check-views: $(BLOCK_VIEW_FILES) $(VIEW_CHECK_LIBS)
	@start=$$(date +%s); \
	( $(call view_check,$(BLOCK_VIEWS),$(BLOCK_CHECK)) ); status=$$?; \
	echo "view check: $$(( $$(date +%s) - start )) s"; exit $$status

# The check must fail on views whose LEF is 10 um wider than the GDS, has
# lost the gate area of one input pin and covers its supply straps with an
# obstruction, and on those three alone. The other views are linked in
# unchanged.
BAD_VIEWS := build/tests/views_bad

test-check-views: $(BLOCK_VIEW_FILES) $(VIEW_CHECK_LIBS)
	@rm -rf $(BAD_VIEWS) build/tests/check_views_bad
	@mkdir -p $(BAD_VIEWS)
	@for file in $(BLOCK_VIEW_FILES); do ln -s $(CURDIR)/$$file $(BAD_VIEWS)/; done
	@rm $(BAD_VIEWS)/dei_top.lef
	@awk '!done && $$1 == "SIZE" { width = $$2; height = $$4; sub(/SIZE [0-9.]+/, sprintf("SIZE %.3f", $$2 + 10)); done = 1 } \
		!gone && $$1 == "ANTENNAGATEAREA" { gone = 1; next } \
		!covered && $$1 == "OBS" { print; printf "    LAYER $(VIEW_CHECK_SUPPLY_LAYER) ;\n     RECT  0 0 %s %s ;\n", width, height; \
		covered = 1; next } { print }' \
		$(BLOCK_VIEWS)/dei_top.lef > $(BAD_VIEWS)/dei_top.lef
	@grep -m1 'SIZE' $(BAD_VIEWS)/dei_top.lef
	@test $$(grep -c ANTENNAGATEAREA $(BAD_VIEWS)/dei_top.lef) -eq $$(( $$(grep -c ANTENNAGATEAREA $(BLOCK_VIEWS)/dei_top.lef) - 1 ))
	@if ( $(call view_check,$(BAD_VIEWS),build/tests/check_views_bad) ) > build/tests/check_views_bad.log 2>&1; then \
		cat build/tests/check_views_bad.log; echo "view check passed a bad LEF"; exit 1; fi
	@grep -E '^(FAIL|Error)' build/tests/check_views_bad.log > build/tests/check_views_bad_found.txt || true
	@if [ $$(wc -l < build/tests/check_views_bad_found.txt) -ne 3 ] || ! grep -q '^FAIL size ' build/tests/check_views_bad_found.txt \
		|| ! grep -q '^FAIL lef antenna  *1 input pins without' build/tests/check_views_bad_found.txt \
		|| ! grep -q '^FAIL lef supply pins .* under obstructions' build/tests/check_views_bad_found.txt; then \
		cat build/tests/check_views_bad.log; echo "view check did not fail on the LEF's size, antenna figures and supply pins alone"; \
		exit 1; fi
	@echo "view check failed the bad LEF as expected:"; cat build/tests/check_views_bad_found.txt

# LANE TABLE
# The lane timing of the routed top at both corners, written to the
# document that the chip receives. LANE_TABLE_NOTE adds a paragraph to it.
LANE_PERIOD_NS := 13.468
LANE_WINDOW_NS := 2.2 1.6
LANE_TABLE := doc/lane_timing.rst

lane-table:
	@$(MAKE) --no-print-directory $(TIMING_CORNERS:%=lane-timing-dei_top-%) FLAT_TOP_STAGE=final
	@python3 scripts/lane_table.py --reports $(TIMING_CORNERS:%=build/dei_top/reports/lane_timing_%.txt) \
		--keys build/dei_top/8_finish.key build/dei_chan/8_finish.key --period $(LANE_PERIOD_NS) \
		--window $(LANE_WINDOW_NS) --lanes 4 --command "make lane-table" --note "$(LANE_TABLE_NOTE)" --out $(LANE_TABLE)
