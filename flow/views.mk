# BLOCK VIEWS
# The finished top as a hard block for the chip: its GDS with the
# partitions inside, a LEF abstract, Liberty of the functional mode at the
# slow and the fast corner, the final netlist, its extracted wires at every
# view corner and one SDC for each mode.
BLOCK_VIEWS := build/views
BLOCK_WORK := build/dei_top/views
BLOCK_FINAL := build/dei_top/final
BLOCK_LIB_CORNERS := slow fast
BLOCK_MODES := func shift

BLOCK_VIEW_FILES := $(BLOCK_VIEWS)/dei_top.gds $(BLOCK_VIEWS)/dei_top.lef \
	$(BLOCK_LIB_CORNERS:%=$(BLOCK_VIEWS)/dei_top_%.lib) $(BLOCK_VIEWS)/dei_top.v \
	$(VIEW_CORNERS:%=$(BLOCK_VIEWS)/dei_top_%.spef) $(BLOCK_MODES:%=$(BLOCK_VIEWS)/dei_top_%.sdc)

.PHONY: views
views: $(BLOCK_VIEW_FILES)

$(VIEW_CORNERS:%=$(BLOCK_FINAL)/dei_top_%.spef): build/dei_top/8_finish.odb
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
	@mkdir -p $(BLOCK_WORK) build/dei_top/logs
	@flow/stamp.sh $$@ "$$(LATE_SETTINGS)" flow/abstract.tcl flow/load.tcl constraints/dei_top_func.sdc \
		$$(call corner_libs,dei_top,$(1)) $(BLOCK_FINAL)/dei_top.odb $(BLOCK_FINAL)/dei_top_$(1).spef

$(BLOCK_WORK)/dei_top_$(1).lib: $(BLOCK_WORK)/$(1).key
	@echo "views of dei_top, $(1) corner"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV_dei_top) LIB_FILES="$$(call corner_libs,dei_top,$(1))" CORNER=$(1) CLOCK_TREE_BUILT=1 \
		DB_IN=$(BLOCK_FINAL)/dei_top.odb SPEF_FILE=$(BLOCK_FINAL)/dei_top_$(1).spef VIEW_LIB=$$@ \
		$(if $(filter slow,$(1)),VIEW_LEF=$(BLOCK_WORK)/dei_top.lef) \
		$$(call run_layout,flow/abstract.tcl,build/dei_top/logs/views_$(1).log); \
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
	@mkdir -p $(BLOCK_WORK) build/dei_top/logs
	@flow/stamp.sh $$@ "$$(CORNERS)" flow/block_sdc.tcl flow/parasitics.tcl constraints/dei_top_$(1).sdc \
		$$(foreach corner,$$(CORNERS),$$(call corner_libs,dei_top,$$(corner))) $(BLOCK_FINAL)/dei_top.odb \
		$(CORNERS:%=$(BLOCK_FINAL)/dei_top_%.spef)

$(BLOCK_VIEWS)/dei_top_$(1).sdc: $(BLOCK_WORK)/$(1)_sdc.key
	@mkdir -p $$(@D)
	@echo "constraints of dei_top, $(1) mode"
	@CORNERS="$$(CORNERS)" $$(foreach corner,$$(CORNERS),LIB_FILES_$$(corner)="$$(call corner_libs,dei_top,$$(corner))") \
		DB_IN=$(BLOCK_FINAL)/dei_top.odb SPEF_BASE=$(BLOCK_FINAL)/dei_top SDC_FILE=constraints/dei_top_$(1).sdc \
		SDC_OUT=$$@ $$(call run_layout,flow/block_sdc.tcl,build/dei_top/logs/views_$(1)_sdc.log)
endef

$(foreach mode,$(BLOCK_MODES),$(eval $(call block_sdc_rules,$(mode))))

