include flow/settings.mk
include tools/tools.mk

LEVELS := dei_chan dei_top
LAYOUT_STAGES := floorplan scan pdn place stitch

# The last stage that the checks and the partition views read.
PLACED := 4_1_stitch

.PHONY: FORCE help $(foreach stage,synth $(LAYOUT_STAGES),$(LEVELS:%=$(stage)-%)) \
	views-dei_chan check-floorplan $(LEVELS:%=check-floorplan-%) test-check-floorplan tool-versions \
	$(LEVELS:%=scan-sim-%) $(LEVELS:%=scan-sim-fault-%)
.DELETE_ON_ERROR:

help:
	@echo "make synth-LEVEL | floorplan-LEVEL | scan-LEVEL | pdn-LEVEL | place-LEVEL | stitch-LEVEL (LEVEL: $(LEVELS))"
	@echo "make views-dei_chan | check-floorplan | check-floorplan-LEVEL | test-check-floorplan"
	@echo "make scan-sim-LEVEL | scan-sim-fault-LEVEL [SCAN_FAULT=link|length SCAN_FAULT_CHAIN=N]"

export PARTITION PLATFORM_DIR MIN_LAYER HALO_UM CHANNEL_UM PLACE_DENSITY SETUP_MARGIN \
	TOP_REGION_UM TOP_CHANNEL_UM SOUTH_BAND_UM UTIL_TARGET UTIL_MAX MACRO_CLOCK_OFFSET

# Every setting goes into the content key of every stage.
SETTINGS = $(CORNER) | $(DONT_USE) | $(PLACE_DONT_USE) | $(HALO_UM) $(CHANNEL_UM) $(UTIL_TARGET) \
	$(UTIL_MAX) $(TOP_REGION_UM) $(TOP_CHANNEL_UM) $(SOUTH_BAND_UM) | $(MIN_LAYER) $(MAX_LAYER_dei_chan) \
	$(MAX_LAYER_dei_top) | $(PLACE_DENSITY) $(SETUP_MARGIN) $(MACRO_CLOCK_OFFSET)

# LEVEL INPUTS
VIEWS := build/dei_chan/views
LIBS_dei_chan = $(KIT_LIBS)
LEFS_dei_chan = $(KIT_LEFS)
LIBS_dei_top = $(KIT_LIBS) $(VIEWS)/dei_chan_$(CORNER).lib
LEFS_dei_top = $(KIT_LEFS) $(VIEWS)/dei_chan.lef

# STAGES
# A stage's key file changes only when the content of its inputs or the
# settings change; the stage's result depends on the key alone.
#   $(1) level
define level_rules
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/1_floorplan.odb
scan-$(1): build/$(1)/2_scan.odb
pdn-$(1): build/$(1)/3_pdn.odb
place-$(1): build/$(1)/4_place.odb
stitch-$(1): build/$(1)/4_1_stitch.odb

build/$(1)/synth.key: FORCE $$(filter build/%,$$(LIBS_$(1)) $$(LEFS_$(1)))
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@flow/stamp.sh $$@ "$$(SETTINGS)" tools/synth.tcl constraints/$(1)_func.sdc $$(LIBS_$(1)) $$(LEFS_$(1)) \
		$$(RTL_$(1))

build/$(1)/synth.v: build/$(1)/synth.key
	@echo "synthesis of $(1)"
	@$$(call run_synthesis,$(1),build/$(1),constraints/$(1)_func.sdc,$$(LIBS_$(1)),$$(LEFS_$(1)),$$(RTL_$(1)))
	@cat build/$(1)/synth_summary.txt

LAYOUT_ENV_$(1) = LEVEL=$(1) SDC_FILE=constraints/$(1)_func.sdc MAX_LAYER=$$(MAX_LAYER_$(1)) \
	LIB_FILES="$$(LIBS_$(1))" LEF_FILES="$$(LEFS_$(1))" REPORT_DIR=build/$(1)/reports \
	PLACE_DONT_USE="$$(PLACE_DONT_USE)"

$(call layout_stage,$(1),1_floorplan,flow/floorplan_$(1).tcl,build/$(1)/synth.v,NETLIST)
$(call layout_stage,$(1),2_scan,flow/scan_replace.tcl,build/$(1)/1_floorplan.odb,DB_IN)
$(call layout_stage,$(1),3_pdn,flow/pdn.tcl,build/$(1)/2_scan.odb,DB_IN)
$(call layout_stage,$(1),4_place,flow/place.tcl,build/$(1)/3_pdn.odb,DB_IN)
$(call layout_stage,$(1),4_1_stitch,flow/scan_stitch.tcl,build/$(1)/4_place.odb,DB_IN)

build/$(1)/4_place.def: build/$(1)/4_place.odb
	@test -f $$@

build/$(1)/4_1_stitch.def build/$(1)/4_1_stitch.v build/$(1)/4_1_stitch_chains.tsv: build/$(1)/4_1_stitch.odb
	@test -f $$@

check-floorplan-$(1): build/$(1)/$(PLACED).def
	@LEVEL=$(1) DEF_FILE=$$< LEF_FILES="$$(LEFS_$(1))" MAX_LAYER=$$(MAX_LAYER_$(1)) \
		$$(call run_check,scripts/check_floorplan.tcl) > build/$(1)/reports/check_floorplan.txt 2>&1; \
		status=$$$$?; grep -E '^(PASS|FAIL|N/A |floorplan check|Error)' build/$(1)/reports/check_floorplan.txt; \
		exit $$$$status
endef

# SCAN SHIFT SIMULATION
# A random pattern is shifted through every chain of the stitched netlist.
# The top's run also reads the partition's netlist and chain list. The
# fault run breaks one chain on purpose and must fail on that chain alone.
SCAN_SEED ?= 1
SCAN_FAULT ?= link
SCAN_FAULT_CHAIN ?= 0
SCAN_SIM_dei_chan := build/dei_chan/4_1_stitch.v build/dei_chan/4_1_stitch_chains.tsv
SCAN_SIM_dei_top := build/dei_top/4_1_stitch.v build/dei_top/4_1_stitch_chains.tsv $(SCAN_SIM_dei_chan)

#   $(1) level
define scan_sim_rules
scan-sim-$(1): $$(SCAN_SIM_$(1))
	@python3 scripts/scan_sim.py $(1) --out build/$(1)/scan_sim
	@start=$$$$(date +%s); \
	$$(call run_gate_simulation,build/$(1)/scan_sim/sources.f,build/$(1)/scan_sim/plusargs.txt,$(1)_scan_tb,$$(SCAN_SEED)) \
		> build/$(1)/scan_sim/sim.log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL|scan shift)' build/$(1)/scan_sim/sim.log; \
	echo "scan shift of $(1): $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ] || ! grep -q '^scan shift: all' build/$(1)/scan_sim/sim.log; then \
		tail -20 build/$(1)/scan_sim/sim.log; exit 1; fi

scan-sim-fault-$(1): $$(SCAN_SIM_$(1))
	@python3 scripts/scan_sim.py $(1) --out build/$(1)/scan_sim_fault --fault $$(SCAN_FAULT) \
		--fault-chain $$(SCAN_FAULT_CHAIN) > build/$(1)/scan_sim_fault.log
	@grep '^fault' build/$(1)/scan_sim_fault.log
	@$$(call run_gate_simulation,build/$(1)/scan_sim_fault/sources.f,build/$(1)/scan_sim_fault/plusargs.txt,$(1)_scan_tb,$$(SCAN_SEED)) \
		> build/$(1)/scan_sim_fault/sim.log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL|scan shift)' build/$(1)/scan_sim_fault/sim.log; \
	if [ $$$$status -eq 0 ]; then echo "scan shift passed a broken chain"; exit 1; fi; \
	if [ "$$$$(grep -c '^FAIL' build/$(1)/scan_sim_fault/sim.log)" != 1 ] \
		|| ! grep -q '^FAIL chain $$(SCAN_FAULT_CHAIN) ' build/$(1)/scan_sim_fault/sim.log; then \
		tail -20 build/$(1)/scan_sim_fault/sim.log; echo "scan shift did not fail on chain $$(SCAN_FAULT_CHAIN) alone"; exit 1; fi; \
	echo "scan shift failed the broken chain $$(SCAN_FAULT_CHAIN) as expected"
endef

#   $(1) level, $(2) stage, $(3) script, $(4) input, $(5) variable that names the input
define layout_stage
build/$(1)/$(2).key: $(4) FORCE
	@flow/stamp.sh $$@ "$$(SETTINGS)" $(3) flow/load.tcl flow/macro_clock.tcl flow/tracks.tcl constraints/$(1)_func.sdc \
		$$(LIBS_$(1)) $$(LEFS_$(1)) $(4)

build/$(1)/$(2).odb: build/$(1)/$(2).key
	@echo "$(2) of $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV_$(1)) $(5)=$(4) DB_OUT=$$@ $$(call run_layout,$(3),build/$(1)/logs/$(2).log); \
	echo "$(2) of $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call scan_sim_rules,$(level))))

# PARTITION VIEWS
# The top is placed with the partition's LEF and its timing views, written
# from the placed and stitched partition one corner per session.
views-dei_chan: $(VIEWS)/dei_chan.lef

$(VIEWS)/views.key: build/dei_chan/$(PLACED).odb FORCE
	@mkdir -p $(VIEWS)
	@flow/stamp.sh $@ "$(SETTINGS)" flow/abstract.tcl flow/load.tcl constraints/dei_chan_func.sdc \
		build/dei_chan/$(PLACED).odb

$(VIEWS)/dei_chan.lef: $(VIEWS)/views.key
	@echo "views of dei_chan"
	@$(foreach corner,slow typ fast,$(LAYOUT_ENV_dei_chan) LIB_FILES="$(LIB_$(corner):%=$(PLATFORM_DIR)/lib/%)" \
		CORNER=$(corner) DB_IN=build/dei_chan/$(PLACED).odb VIEW_LIB=$(VIEWS)/dei_chan_$(corner).lib \
		$(if $(filter slow,$(corner)),VIEW_LEF=$@) \
		$(call run_layout,flow/abstract.tcl,build/dei_chan/logs/views_$(corner).log) &&) true

$(VIEWS)/dei_chan_%.lib: $(VIEWS)/dei_chan.lef
	@test -f $@

check-floorplan: $(LEVELS:%=check-floorplan-%) test-check-floorplan

# The check must fail on a floorplan with known faults, made from the placed
# partition by the case's own script.
test-check-floorplan: build/dei_chan/$(PLACED).def
	@mkdir -p build/tests
	@LEF_FILES="$(LEFS_dei_chan)" DEF_FILE=$< DEF_OUT=build/tests/floorplan_bad.def \
		$(call run_check,tests/cases/floorplan_bad/break.tcl) > build/tests/floorplan_bad_make.log
	@if LEVEL=dei_chan DEF_FILE=build/tests/floorplan_bad.def LEF_FILES="$(LEFS_dei_chan)" MAX_LAYER=$(MAX_LAYER_dei_chan) \
		$(call run_check,scripts/check_floorplan.tcl) > build/tests/floorplan_bad.log 2>&1; then \
		cat build/tests/floorplan_bad.log; echo "floorplan check passed a bad floorplan"; exit 1; fi
	@grep -F -f tests/cases/floorplan_bad/expected.txt build/tests/floorplan_bad.log \
		| sort -u > build/tests/floorplan_bad_found.txt
	@if [ $$(wc -l < build/tests/floorplan_bad_found.txt) -ne $$(wc -l < tests/cases/floorplan_bad/expected.txt) ]; then \
		cat build/tests/floorplan_bad.log; echo "floorplan check missed a fault"; exit 1; fi
	@echo "floorplan check failed the bad floorplan as expected:"; cat build/tests/floorplan_bad_found.txt

tool-versions:
	@$(TOOL_VERSIONS)

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	@scripts/ci.sh
