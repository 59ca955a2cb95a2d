include flow/settings.mk
include tools/tools.mk

LEVELS := dei_chan dei_top
LAYOUT_STAGES := floorplan scan pdn place stitch
LATE_STAGES := cts grt route finish eco

# The last stage that the checks and the partition views read.
PLACED := 4_1_stitch

.PHONY: slot-latency test-slot-latency slot-cases test-slot-cases slot-late-full slot-stalls test-slot-stalls FORCE help $(foreach stage,synth $(LAYOUT_STAGES) $(LATE_STAGES),$(LEVELS:%=$(stage)-%)) \
	$(LEVELS:%=clock-report-%) $(LEVELS:%=inspect-%) $(LEVELS:%=distribution-%) \
	views-dei_chan check-floorplan $(LEVELS:%=check-floorplan-%) test-check-floorplan tool-versions \
	$(LEVELS:%=scan-sim-%) $(LEVELS:%=scan-sim-fault-%) xprop-sim $(LEVELS:%=xprop-sim-%) \
	xprop-sim-gate-dei_chan test-xprop $(LEVELS:%=equivalence-%) $(LEVELS:%=equivalence-synth-%) test-equivalence
.DELETE_ON_ERROR:

help:
	@echo "make synth-LEVEL | floorplan-LEVEL | scan-LEVEL | pdn-LEVEL | place-LEVEL | stitch-LEVEL (LEVEL: $(LEVELS))"
	@echo "make cts-LEVEL | grt-LEVEL | route-LEVEL | finish-LEVEL | eco-LEVEL | clock-report-LEVEL"
	@echo "make views-dei_chan | check-floorplan | check-floorplan-LEVEL | test-check-floorplan"
	@echo "make scan-sim-LEVEL | scan-sim-fault-LEVEL [SCAN_FAULT=link|length SCAN_FAULT_CHAIN=N SCAN_FAULT_FLOP=NAME]"
	@echo "make trace-chains-LEVEL | test-trace-chains | spare-report-LEVEL | test-spare-report"
	@echo "make equivalence-LEVEL [EQ_NETLIST_LEVEL=FILE] | equivalence-synth-LEVEL | test-equivalence"
	@echo "make input-wire-dei_chan | test-input-wire | distribution-LEVEL [DISTRIBUTION_STAGE=final]"
	@echo "make utilization-dei_chan | channels-dei_top | lane-timing-LEVEL | flat-timing | test-flat-timing | test-utilization | test-channels"
	@echo "make slot-latency [SLOT_LATENCY=CYCLES] | test-slot-latency | slot-cases [SLOT_CASE_SEEDS=\"1 2 3\"] | test-slot-cases"
	@echo "make slot-late-full [SLOT_FULL_SEEDS=\"1 2\"] | slot-stalls [SLOT_STALL_SEEDS=\"1 2\" SLOT_STALL_SHAPES=\"e6 f120\" SLOT_STALL_FULL_SEEDS=\"1\"] | test-slot-stalls"
	@echo "make xprop-sim | xprop-sim-LEVEL | xprop-sim-gate-dei_chan [XPROP_NETLIST=FILE] | test-xprop"
	@echo "make signoff [SIGNOFF_JOBS=N] | ci"

export PARTITION PARTITION_SITES PARTITION_ROWS PLATFORM_DIR MIN_LAYER HALO_UM CHANNEL_UM SOUTH_CHANNEL_UM PLACE_DENSITY SETUP_MARGIN \
	TOP_REGION_UM TOP_CHANNEL_UM TOP_SRAM_CHANNEL_UM TOP_VECTOR_CHANNEL_UM TOP_BUFFER_CHANNEL_UM TOP_BUFFER_OPEN_UM TOP_SOUTH_PINS_UM TOP_SRAM_WEST_UM SOUTH_BAND_UM NORTH_BAND_UM CORE_CLOCK_PIN_UM UTIL_TARGET UTIL_TOLERANCE UTIL_MAX ASPECT_MIN ASPECT_MAX CHANNEL_LIMIT_UM MACRO_CLOCK_OFFSET \
	CTS_MAX_SKEW CTS_CLUSTER_SIZE CLOCK_PORT_REACH_UM PORT_BUFFER_CELL SRAM_CLOCK_OFFSET SRAM_TAP_CELLS SRAM_TAP_LEVELS LANE_ROOT_CELL LANE_LEAF_CELL HOLD_MARGIN \
	DISTRIBUTION_PINS DISTRIBUTION_FANOUT DISTRIBUTION_SPAN_UM DISTRIBUTION_CELLS DISTRIBUTION_LOAD_PF \
	SPARE_GROUP SPARE_TIE_CELL SPARE_WIDTH_UM SPARE_CLOCK_PORT \
	ANTENNA_CELL ANTENNA_MARGIN GRT_SETUP_MARGIN GRT_HOLD_MARGIN ECO_SETUP_MARGIN DRT_END_ITER DRT_ROUNDS FILL_CELLS \
	DIODE_REACH_UM VIEW_CORNERS CORE_CLOCK CORE_INSERTION_NS CORE_SKEW_NS LANE_INSERTION_NS LANE_SPREAD_NS SRAM_OFFSET_TOLERANCE SRAM_TAP_STAGES READ_REGISTER_REACH_UM \
	TRUNK_CELL TRUNK_STEP_UM TRUNK_Y_UM TRUNK_BRANCH_Y_UM TRUNK_DELAY_CELLS SCAN_IN_DELAY_CELL LANE_DATA_DELAY_CELLS RC_RULES RC_SCALE

# Every setting goes into the content key of every stage; those of the
# top's floorplan and scan stitch only into the top's.
SETTINGS = $(CORNER) | $(DONT_USE) | $(PLACE_DONT_USE) | $(PARTITION_SITES) $(PARTITION_ROWS) $(HALO_UM) $(CHANNEL_UM) $(SOUTH_CHANNEL_UM) $(UTIL_TARGET) \
	$(UTIL_MAX) | $(MIN_LAYER) $(MAX_LAYER_dei_chan) \
	$(MAX_LAYER_dei_top) | $(PLACE_DENSITY) $(SETUP_MARGIN) $(MACRO_CLOCK_OFFSET)
LEVEL_SETTINGS_dei_top = $(OUTPUT_MARGIN_dei_top) $(TOP_REGION_UM) $(TOP_CHANNEL_UM) $(TOP_SRAM_CHANNEL_UM) $(TOP_VECTOR_CHANNEL_UM) \
	$(TOP_BUFFER_CHANNEL_UM) $(TOP_BUFFER_OPEN_UM) $(TOP_SOUTH_PINS_UM) $(TOP_SRAM_WEST_UM) \
	$(SOUTH_BAND_UM) $(NORTH_BAND_UM) $(CORE_CLOCK_PIN_UM) $(SCAN_IN_DELAY_CELL) $(LANE_DATA_DELAY_CELLS)

CLOCK_REPORT_STAGE ?= final
# Folder of the layout that the clock report reads and of its report
CLOCK_REPORT_DIR_dei_chan ?= build/dei_chan
CLOCK_REPORT_DIR_dei_top ?= build/dei_top
DISTRIBUTION_STAGE ?= final

# Placement adds its own settings; the other stages up to the stitch have
# none of their own.
SETTINGS_4_place = $(DISTRIBUTION_PINS) $(DISTRIBUTION_FANOUT) $(DISTRIBUTION_SPAN_UM) $(DISTRIBUTION_CELLS) $(DISTRIBUTION_LOAD_PF) \
	| $(SPARE_GROUP) $(SPARE_TIE_CELL) $(SPARE_WIDTH_UM) $(SPARE_CLOCK_PORT) \
	| $(foreach level,$(LEVELS),$(SPARE_GRID_$(level)) $(SPARE_OMIT_$(level)) $(SPARE_COLUMNS_UM_$(level)) $(SPARE_ROWS_$(level)) $(SPARE_BAND_$(level)) |)

# The stages from the clock tree on add their own settings, and reach
# those of earlier stages through their input.
LATE_SETTINGS = $(SETTINGS) | $(CORNERS) | $(ROUTE_MAX_LAYER_dei_chan) $(ROUTE_MAX_LAYER_dei_top) | $(RC_RULES) $(RC_SCALE)
SETTINGS_5_cts = $(LATE_SETTINGS) | $(CTS_MAX_SKEW) $(CTS_CLUSTER_SIZE) $(CTS_BUFFERS_dei_chan) | $(CTS_BUFFERS_dei_top) | $(EARLY_CLOCK_MASTERS) \
	$(SRAM_CLOCK_OFFSET) $(SRAM_TAP_CELLS) $(SRAM_TAP_LEVELS) $(LANE_BRANCH_LEVELS) $(LANE_DATA_PORTS_dei_chan) \
	$(LANE_ROOT_CELL) $(LANE_LEAF_CELL) $(CLOCK_PORT_REACH_UM) $(PORT_BUFFER_CELL) $(HOLD_MARGIN) \
	$(TRUNK_CELL) $(TRUNK_STEP_UM) $(TRUNK_Y_UM) $(TRUNK_BRANCH_Y_UM) $(TRUNK_DELAY_CELLS)
SETTINGS_6_grt = $(LATE_SETTINGS) | $(GRT_ADJUST_dei_chan) | $(GRT_ADJUST_dei_top) | $(GRT_MACRO_ADJUST_dei_top) | $(ANTENNA_CELL) \
	$(ANTENNA_MARGIN) $(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN) $(DIODE_REACH_UM)
SETTINGS_7_route = $(LATE_SETTINGS) | $(DRT_END_ITER) $(DRT_ROUNDS) $(ANTENNA_CELL) $(ANTENNA_MARGIN)
SETTINGS_7_eco = $(SETTINGS_7_route) | $(ECO_SETUP_MARGIN) $(ECO_ROUNDS_dei_chan) $(ECO_ROUNDS_dei_top) $(GRT_HOLD_MARGIN) | $(CUT_RESISTANCE_dei_top) | $(EARLY_CLOCK_MASTERS) $(SRAM_CLOCK_OFFSET) \
	$(SRAM_TAP_CELLS) $(SRAM_OFFSET_TOLERANCE) $(SRAM_TAP_STAGES) $(READ_REGISTER_REACH_UM)
SETTINGS_8_finish = $(LATE_SETTINGS) | $(FILL_CELLS) | $(VIEW_CORNERS)

# LEVEL INPUTS
VIEWS := build/dei_chan/views
LIBS_dei_chan = $(KIT_LIBS)
LEFS_dei_chan = $(KIT_LEFS)
LIBS_dei_top = $(KIT_LIBS) $(VIEWS)/dei_chan_$(CORNER).lib
LEFS_dei_top = $(KIT_LEFS) $(VIEWS)/dei_chan.lef

# The floorplan check reads the routed partition, whose utilization
# counts, and the placed top.
FLOORPLAN_DEF_dei_chan ?= build/dei_chan/final/dei_chan.def
FLOORPLAN_DEF_dei_top ?= build/dei_top/$(PLACED).def
FLOORPLAN_REPORTS_dei_chan ?= build/dei_chan/reports
FLOORPLAN_REPORTS_dei_top ?= build/dei_top/reports

# The top balances its clock against the partition's register arrival.
PARTITION_CLOCK_dei_top := build/dei_chan/final/dei_chan_clock.txt

build/dei_chan/final/dei_chan_clock.txt: build/dei_chan/8_finish.odb
	@test -f $@

GDS_dei_chan = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(PLATFORM_DIR)/gds/%.gds)
GDS_dei_top = $(GDS_dei_chan) build/dei_chan/final/dei_chan.gds

# Libraries of one corner: $(1) level, $(2) corner
corner_libs = $(LIB_$(2):%=$(PLATFORM_DIR)/lib/%) $(if $(filter dei_top,$(1)),$(VIEWS)/dei_chan_$(2).lib)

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
cts-$(1): build/$(1)/5_cts.odb
grt-$(1): build/$(1)/6_grt.odb
route-$(1): build/$(1)/7_route.odb
finish-$(1): build/$(1)/final/$(1).gds
eco-$(1): build/$(1)/7_eco.odb

build/$(1)/synth.key: FORCE $$(filter build/%,$$(LIBS_$(1)) $$(LEFS_$(1)))
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@flow/stamp.sh $$@ "$$(SETTINGS) $$(LEVEL_SETTINGS_$(1))" tools/synth.tcl constraints/$(1)_func.sdc $$(LIBS_$(1)) $$(LEFS_$(1)) \
		$$(RTL_$(1))

build/$(1)/synth.v: build/$(1)/synth.key
	@echo "synthesis of $(1)"
	@$$(call run_synthesis,$(1),build/$(1),constraints/$(1)_func.sdc,$$(LIBS_$(1)),$$(LEFS_$(1)),$$(RTL_$(1)))
	@cat build/$(1)/synth_summary.txt

LAYOUT_ENV_$(1) = LEVEL=$(1) SDC_FILE=constraints/$(1)_func.sdc MAX_LAYER=$$(MAX_LAYER_$(1)) \
	LIB_FILES="$$(LIBS_$(1))" LEF_FILES="$$(LEFS_$(1))" REPORT_DIR=build/$(1)/reports \
	PLACE_DONT_USE="$$(PLACE_DONT_USE)" OUTPUT_MARGIN="$$(OUTPUT_MARGIN_$(1))" \
	SPARE_GRID="$$(SPARE_GRID_$(1))" SPARE_OMIT="$$(SPARE_OMIT_$(1))" SPARE_COLUMNS_UM="$$(SPARE_COLUMNS_UM_$(1))" SPARE_ROWS="$$(SPARE_ROWS_$(1))" \
	SPARE_BAND="$$(SPARE_BAND_$(1))" CUT_RESISTANCE="$$(CUT_RESISTANCE_$(1))"

$(call layout_stage,$(1),1_floorplan,flow/floorplan_$(1).tcl,build/$(1)/synth.v,NETLIST)
$(call layout_stage,$(1),2_scan,flow/scan_replace.tcl,build/$(1)/1_floorplan.odb,DB_IN)
$(call layout_stage,$(1),3_pdn,flow/pdn.tcl,build/$(1)/2_scan.odb,DB_IN)
$(call layout_stage,$(1),4_place,flow/place.tcl,build/$(1)/3_pdn.odb,DB_IN)
$(call layout_stage,$(1),4_1_stitch,flow/scan_stitch.tcl,build/$(1)/4_place.odb,DB_IN)

CORNER_ENV_$(1) = CORNERS="$$(CORNERS)" $$(foreach corner,$$(CORNERS),LIB_FILES_$$(corner)="$$(call corner_libs,$(1),$$(corner))") \
	EARLY_CLOCK_MASTERS="$$(EARLY_CLOCK_MASTERS)" LANE_DATA_PORTS="$$(LANE_DATA_PORTS_$(1))" \
	LANE_BRANCH_PORTS="$$(if $$(filter $(1),$$(LANE_BRANCH_LEVELS)),$$(LANE_DATA_PORTS_$(1)))" \
	GRT_ADJUST="$$(GRT_ADJUST_$(1))" GRT_MACRO_ADJUST="$$(GRT_MACRO_ADJUST_$(1))" FINAL_DIR=build/$(1)/final MAX_LAYER=$$(ROUTE_MAX_LAYER_$(1)) \
	CTS_BUFFERS="$$(CTS_BUFFERS_$(1))" ECO_ROUNDS=$$(ECO_ROUNDS_$(1)) $$(if $$(PARTITION_CLOCK_$(1)),PARTITION_CLOCK_FILE=$$(PARTITION_CLOCK_$(1)))

$(call late_stage,$(1),5_cts,flow/cts.tcl,build/$(1)/$$(CTS_INPUT).odb,)
$(call late_stage,$(1),6_grt,flow/grt.tcl,build/$(1)/5_cts.odb,CLOCK_TREE_BUILT=1)
$(call late_stage,$(1),7_route,flow/route.tcl,build/$(1)/6_grt.odb,CLOCK_TREE_BUILT=1)
$(call late_stage,$(1),7_eco,flow/eco.tcl,build/$(1)/7_route.odb,CLOCK_TREE_BUILT=1 SPEF_BASE=build/$(1)/7_route)
$(call late_stage,$(1),8_finish,flow/finish.tcl,build/$(1)/$$(FINISH_INPUT).odb,CLOCK_TREE_BUILT=1)

build/$(1)/final/$(1).def build/$(1)/final/$(1).odb build/$(1)/final/$(1).v: build/$(1)/8_finish.odb
	@test -f $$@

build/$(1)/final/$(1).gds: build/$(1)/final/$(1).def $$(filter build/%,$$(GDS_$(1)))
	@$$(PYTHON_EXE) flow/merge_gds.py --def $$< --lef $$(LEFS_$(1)) --gds $$(GDS_$(1)) \
		--map $$(PLATFORM_DIR)/sg13g2.map --allow-empty '$$(GDS_ALLOW_EMPTY)' --out $$@ \
		> build/$(1)/logs/merge_gds.log 2>&1 || { cat build/$(1)/logs/merge_gds.log; exit 1; }
	@tail -1 build/$(1)/logs/merge_gds.log

# The clock report reads the finished layout with its extracted wires, or
# the database of an earlier stage (CLOCK_REPORT_STAGE=5_cts) with
# placement estimates.
clock-report-$(1): $$(if $$(filter final,$$(CLOCK_REPORT_STAGE)),$$(CLOCK_REPORT_DIR_$(1))/final/$(1).gds,$$(CLOCK_REPORT_DIR_$(1))/$$(CLOCK_REPORT_STAGE).odb)
	@# The partition's figures count here whether or not they meet its targets;
	@# a report that is missing or cut short fails the top's.
	@-$$(if $$(filter dei_top,$(1)),$$(MAKE) --no-print-directory clock-report-dei_chan CLOCK_REPORT_STAGE=final > /dev/null)
	@$$(LAYOUT_ENV_$(1)) $$(CORNER_ENV_$(1)) CLOCK_TREE_BUILT=1 \
		$$(if $$(filter dei_top,$(1)),HARDENED_CLOCK_REPORTS=build/dei_chan/reports/clock_final.txt) \
		$$(if $$(filter final,$$(CLOCK_REPORT_STAGE)),DB_IN=$$(CLOCK_REPORT_DIR_$(1))/final/$(1).odb SPEF_DIR=$$(CLOCK_REPORT_DIR_$(1))/final, \
		DB_IN=$$(CLOCK_REPORT_DIR_$(1))/$$(CLOCK_REPORT_STAGE).odb) \
		$$(call run_check,scripts/clock_report.tcl) > $$(CLOCK_REPORT_DIR_$(1))/reports/clock_$$(CLOCK_REPORT_STAGE).txt 2>&1; \
		status=$$$$?; grep -E '^(PASS|FAIL|INFO|clock report|slow|fast|typ|no clock|Error)' \
		$$(CLOCK_REPORT_DIR_$(1))/reports/clock_$$(CLOCK_REPORT_STAGE).txt; exit $$$$status

# A script of one's own on a stage's database, with the level's settings
# and both corners: make inspect-LEVEL SCRIPT=FILE STAGE=6_grt
inspect-$(1):
	@$$(LAYOUT_ENV_$(1)) $$(CORNER_ENV_$(1)) CLOCK_TREE_BUILT=1 DB_IN=build/$(1)/$$(STAGE).odb \
		$$(call run_check,$$(SCRIPT))

# Reset and scan enable trees of a stage: cells, area, levels, the longest
# delay from the root and the reset pins' worst recovery and removal slack.
# The finished layout is read with its extracted wires.
distribution-$(1): $$(if $$(filter final,$$(DISTRIBUTION_STAGE)),build/$(1)/final/$(1).gds,build/$(1)/$$(DISTRIBUTION_STAGE).odb)
	@$$(LAYOUT_ENV_$(1)) $$(CORNER_ENV_$(1)) CLOCK_TREE_BUILT=1 \
		$$(if $$(filter final,$$(DISTRIBUTION_STAGE)),DB_IN=build/$(1)/final/$(1).odb SPEF_BASE=build/$(1)/final/$(1), \
		DB_IN=build/$(1)/$$(DISTRIBUTION_STAGE).odb) \
		$$(call run_check,scripts/distribution.tcl) > build/$(1)/reports/distribution_$$(DISTRIBUTION_STAGE).txt 2>&1; \
		status=$$$$?; sed -n '/^root /,$$$$p' build/$(1)/reports/distribution_$$(DISTRIBUTION_STAGE).txt; \
		grep '^Error' build/$(1)/reports/distribution_$$(DISTRIBUTION_STAGE).txt; exit $$$$status

build/$(1)/4_place.def: build/$(1)/4_place.odb
	@test -f $$@

build/$(1)/4_1_stitch.def build/$(1)/4_1_stitch.v build/$(1)/4_1_stitch_chains.tsv: build/$(1)/4_1_stitch.odb
	@test -f $$@

check-floorplan-$(1): $$(FLOORPLAN_DEF_$(1))
	@LEVEL=$(1) DEF_FILE=$$< ROUTED=$$(if $$(findstring final,$$<),1,0) LEF_FILES="$$(LEFS_$(1))" MAX_LAYER=$$(MAX_LAYER_$(1)) \
		$$(call run_check,scripts/check_floorplan.tcl) > $$(FLOORPLAN_REPORTS_$(1))/check_floorplan.txt 2>&1; \
		status=$$$$?; grep -E '^(PASS|FAIL|N/A |floorplan check|Error)' $$(FLOORPLAN_REPORTS_$(1))/check_floorplan.txt; \
		exit $$$$status
endef

# SCAN SHIFT SIMULATION
# A random pattern is shifted through every chain of the stitched netlist.
# The top's run also reads the partition's netlist and chain list. The
# fault run breaks one chain on purpose and must fail on that chain alone.
SCAN_SEED ?= 1
SCAN_FAULT ?= link
SCAN_FAULT_CHAIN ?= 0
# A link fault breaks the scan input of the chain's middle flop, or of the
# flop named here (with or without the suffix that synthesis adds).
SCAN_FAULT_FLOP ?=

# The level's netlist, chain list and run folder; the partition under the
# top is always its stitched netlist with its chain list.
#   $(1) level
define scan_sim_inputs
SCAN_NETLIST_$(1) ?= build/$(1)/4_1_stitch.v
SCAN_CHAINS_$(1) ?= build/$(1)/4_1_stitch_chains.tsv
SCAN_DIR_$(1) ?= build/$(1)/scan_sim
endef

$(foreach level,$(LEVELS),$(eval $(call scan_sim_inputs,$(level))))
SCAN_PARTITION := build/dei_chan/4_1_stitch.v build/dei_chan/4_1_stitch_chains.tsv
SCAN_SIM_dei_chan = $(SCAN_NETLIST_dei_chan) $(SCAN_CHAINS_dei_chan)
SCAN_SIM_dei_top = $(SCAN_NETLIST_dei_top) $(SCAN_CHAINS_dei_top) $(SCAN_PARTITION)

#   $(1) level
define scan_sim_rules
scan-sim-$(1): $$(SCAN_SIM_$(1))
	@python3 scripts/scan_sim.py $(1) --netlist $$(SCAN_NETLIST_$(1)) --chains $$(SCAN_CHAINS_$(1)) --out $$(SCAN_DIR_$(1))
	@start=$$$$(date +%s); \
	$$(call run_gate_simulation,$$(SCAN_DIR_$(1))/sources.f,$$(SCAN_DIR_$(1))/plusargs.txt,$(1)_scan_tb,$$(SCAN_SEED)) \
		> $$(SCAN_DIR_$(1))/sim.log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL|scan shift)' $$(SCAN_DIR_$(1))/sim.log; \
	echo "scan shift of $(1): $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ] || ! grep -q '^scan shift: all' $$(SCAN_DIR_$(1))/sim.log; then \
		tail -20 $$(SCAN_DIR_$(1))/sim.log; exit 1; fi

scan-sim-fault-$(1): $$(SCAN_SIM_$(1))
	@python3 scripts/scan_sim.py $(1) --netlist $$(SCAN_NETLIST_$(1)) --chains $$(SCAN_CHAINS_$(1)) \
		--out $$(SCAN_DIR_$(1))_fault --fault $$(SCAN_FAULT) --fault-chain $$(SCAN_FAULT_CHAIN) \
		$$(if $$(SCAN_FAULT_FLOP),--fault-flop '$$(SCAN_FAULT_FLOP)') > $$(SCAN_DIR_$(1))_fault.log
	@grep '^fault' $$(SCAN_DIR_$(1))_fault.log
	@$$(call run_gate_simulation,$$(SCAN_DIR_$(1))_fault/sources.f,$$(SCAN_DIR_$(1))_fault/plusargs.txt,$(1)_scan_tb,$$(SCAN_SEED)) \
		> $$(SCAN_DIR_$(1))_fault/sim.log 2>&1; status=$$$$?; \
	grep -E '^(PASS|FAIL|scan shift)' $$(SCAN_DIR_$(1))_fault/sim.log; \
	if [ $$$$status -eq 0 ]; then echo "scan shift passed a broken chain"; exit 1; fi; \
	if [ "$$$$(grep -c '^FAIL' $$(SCAN_DIR_$(1))_fault/sim.log)" != 1 ] \
		|| ! grep -q '^FAIL chain $$(SCAN_FAULT_CHAIN) ' $$(SCAN_DIR_$(1))_fault/sim.log; then \
		tail -20 $$(SCAN_DIR_$(1))_fault/sim.log; echo "scan shift did not fail on chain $$(SCAN_FAULT_CHAIN) alone"; exit 1; fi; \
	echo "scan shift failed the broken chain $$(SCAN_FAULT_CHAIN) as expected"
endef

# SLOT AT LONG READ LATENCY
# The workload again with every read answered after SLOT_LATENCY core
# cycles, from a copy of the bench made here, since the bench has no
# setting for it. A previous-strip read must come back within about 200
# cycles before the block slot grows, and the slot must stay within 290.
# The run adds the full 1080i line (W = 120, 2200 words a line) over two
# block rows, which is too long for the bench's time. The fault run
# answers after 300 cycles and must fail.
SLOT_LATENCY ?= 200
SLOT_LIMIT := 290
SLOT_SEED ?= 1
SLOT_THEN ?= full_line
SLOT_MODELS := $(filter-out tb/xprop/%,$(shell sed 's|$${PDK_ROOT}|$(PDK_ROOT)|' tb/xprop/dei_top.f))
# Folder of the bench's three files, the RTL and the run folder
SLOT_BENCH ?= tb
SLOT_RTL ?= $(RTL_dei_chan) $(filter-out $(RTL_COMMON),$(RTL_dei_top))
SLOT_DIR ?= build/slot_latency

# $(1) latency, $(2) folder
define slot_run
rm -rf $(2) && mkdir -p $(2) && cp $(SLOT_BENCH)/dei_tb_memory.sv $(SLOT_BENCH)/dei_tb_lane.sv $(2)/ && \
awk -v latency=$(1) '/task test_workload\(\);/ {inside = 1} \
	inside && /u_memory\.read_latency_(min|max) = [0-9]+;/ {sub(/= [0-9]+;/, "= " latency ";"); changed++} \
	inside && /endtask/ {inside = 0} {print} END {if (changed != 2) exit 1}' $(SLOT_BENCH)/dei_tb.sv > $(2)/dei_tb.sv \
	|| { echo "slot run: the workload's read latency settings were not found in the bench"; exit 1; }; \
printf '%s\n' $(SLOT_MODELS) $(SLOT_RTL) \
	$(2)/dei_tb_memory.sv $(2)/dei_tb_lane.sv $(2)/dei_tb.sv > $(2)/files.f; \
$(call run_simulation,$(2)/files.f,dei_tb,$(SLOT_SEED)) +test=workload +then=$(SLOT_THEN) +period_ns=6.734 > $(2)/sim.log 2>&1; \
status=$$?; cycles=$$(sed -n 's/^FIGURE block_cycles //p' $(2)/sim.log); \
passes=$$(sed -n 's/^FIGURE passes //p' $(2)/sim.log); \
grep -h ', H = [0-9]*: longest block slot ' $(2)/sim.log; \
echo "read latency $(1) cycles: block slot $${cycles:-missing} cycles, passes $${passes:-missing}, simulator status $$status"; \
[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/sim.log && [ -n "$$cycles" ] && [ "$$cycles" -le $(SLOT_LIMIT) ]
endef

slot-latency:
	@$(call slot_run,$(SLOT_LATENCY),$(SLOT_DIR)) || { tail -20 $(SLOT_DIR)/sim.log; exit 1; }

test-slot-latency:
	@if $(call slot_run,300,build/tests/slot_latency); then \
		echo "slot run passed at 300 cycles of read latency, where it must fail"; exit 1; fi; \
	echo "slot run failed at 300 cycles of read latency as expected"

# SLOT CASES
# Four channels at the 1080i line rate on cases made from content seeds,
# each with its own read latencies: every read 200 cycles late (A),
# vector-plane reads 178 to 190 cycles late and the rest 12 to 24 (B at
# W = 6, 5 and 4) and the full line at 12 to 24 (C). Every run prints its
# longest block slot and fails over 290 cycles. The cases are made here,
# since they are too large to keep. The full line with every read 200
# cycles late (D) runs from slot-late-full.
SLOT_CASE_SEEDS ?= 1 2 3 4 5 6 7 8
SLOT_WIDE_SEEDS ?= 1 2 3
SLOT_FULL_SEEDS ?= 1 2 3 4 5 6 7 8
SLOT_CASE_DIR ?= build/slot_cases
SLOT_READS_a := +read_latency_min=200 +read_latency_max=200
SLOT_READS_b := +vector_latency=178 +vector_latency_max=190
SLOT_READS_c :=
SLOT_READS_d := +read_latency_min=200 +read_latency_max=200
SLOT_CASE_RUNS := $(foreach seed,$(SLOT_CASE_SEEDS),slot_a_s$(seed) slot_b6_s$(seed) slot_b5_s$(seed) slot_b4_s$(seed)) \
	$(SLOT_WIDE_SEEDS:%=slot_c_s%)

$(SLOT_CASE_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SLOT_MODELS) $(SLOT_RTL) tb/dei_tb_memory.sv tb/dei_tb_lane.sv tb/dei_tb.sv > $@

# A run always leaves its result line, so that every run is reported.
$(SLOT_CASE_DIR)/%/result.txt: $(SLOT_CASE_DIR)/files.f FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@seed=$$(echo $* | sed 's/.*_s//'); kind=$$(echo $* | sed 's/^slot_\(.\).*/\1/'); \
	start=$$(date +%s); \
	if ! python3 model/gen_cases.py --slot-seeds $$seed --case $* --out $(SLOT_CASE_DIR)/cases --n 2 > $(@D)/cases.log 2>&1; then \
		echo "$*: FAIL, the case could not be made" > $@; cat $@; exit 0; fi; \
	case $$kind in a) reads="$(SLOT_READS_a)";; b) reads="$(SLOT_READS_b)";; d) reads="$(SLOT_READS_d)";; *) reads="$(SLOT_READS_c)";; esac; \
	$(call run_simulation,$(SLOT_CASE_DIR)/files.f,dei_tb,$$seed) +test=slot +cases=$(SLOT_CASE_DIR)/cases +case=$* \
		$$reads +period_ns=6.734 > $(@D)/sim.log 2>&1; \
	status=$$?; cycles=$$(sed -n 's/^FIGURE block_cycles //p' $(@D)/sim.log); \
	where=$$(sed -n 's/^SLOT [^:]*: //p' $(@D)/sim.log); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(@D)/sim.log && ! grep -q '^BENCH FAIL' $(@D)/sim.log && [ -n "$$cycles" ] && [ "$$cycles" -le $(SLOT_LIMIT) ]; then \
		verdict=PASS; else verdict=FAIL; fi; \
	echo "$*: $$verdict, $${where:-no slot measured}, $$(( $$(date +%s) - start )) s" > $@; cat $@; \
	[ $$verdict = PASS ] || grep -h '^ERROR\|^BENCH' $(@D)/sim.log | head -5

slot-cases: $(SLOT_CASE_RUNS:%=$(SLOT_CASE_DIR)/%/result.txt)
	@cat $^ > $(SLOT_CASE_DIR)/summary.txt; \
	echo "== block slot cases"; cat $(SLOT_CASE_DIR)/summary.txt; \
	failed=$$(grep -c ': FAIL' $(SLOT_CASE_DIR)/summary.txt); \
	echo "$$failed of $(words $(SLOT_CASE_RUNS)) slot cases failed"; [ $$failed -eq 0 ]

# The fault run answers every read after 600 cycles and must fail on its slot.
test-slot-cases:
	@if $(MAKE) --no-print-directory slot-cases SLOT_CASE_DIR=build/tests/slot_cases SLOT_CASE_RUNS=slot_a_s1 \
		SLOT_READS_a="+read_latency_min=600 +read_latency_max=600"; then \
		echo "slot cases passed at 600 cycles of read latency, where they must fail"; exit 1; fi; \
	slot=$$(sed -n 's/^slot_a_s1: FAIL, longest block slot \([0-9]*\) .*/\1/p' build/tests/slot_cases/summary.txt); \
	if [ -z "$$slot" ] || [ "$$slot" -le $(SLOT_LIMIT) ]; then echo "slot cases failed at 600 cycles, but not on the slot"; exit 1; fi; \
	echo "slot cases failed at 600 cycles of read latency as expected, slot $$slot cycles"

# FULL LINE AT 200 CYCLES OF READ LATENCY
# Case D of the slot cases: the full 1080i line with every read 200 cycles
# late, content seeds 1 to 8.
slot-late-full:
	@$(MAKE) --no-print-directory slot-cases SLOT_CASE_DIR=build/slot_late_full SLOT_CASE_RUNS="$(SLOT_FULL_SEEDS:%=slot_d_s%)"

# SLOT UNDER WRITE STALLS
# Four channels, each with the moving picture, in lines at the 1080i rate
# with two V = 1 lines between fields. Case e has five fields at W = 6, 5
# and 4 over two block rows and four fields at the full line (W = 120)
# over one. Case f has seven fields at the same shapes, and at the full
# line over two block rows as well (slot_f, run at SLOT_STALL_FULL_SEEDS).
# WREADY is low for 96 core cycles and then high for 200 (fixed) or for
# 200 to 600 (random), from reset to the end of the run. AWREADY, ARREADY,
# R and B never stall, reads are answered 12 to 24 cycles after AR and
# write responses 4 to 16 after the last beat. The stalls keep to the port
# budget in the integration notes, so every channel must keep pace. A late
# field is lost only when the second field after it arrives, so the
# seven-field cases reach losses that five fields cannot show. A run fails
# on a block slot over 290 cycles, on any field reported aborted, on fewer
# fields reported than its lanes deliver, on BENCH FAIL or a non-zero
# simulator status, and on a missing slot figure or field count.
SLOT_STALL_SEEDS ?= 1 2
SLOT_STALL_SHAPES ?= e6 e5 e4 e120 f6 f5 f4 f120
SLOT_STALL_FULL_SEEDS ?= 1 2
SLOT_STALL_DIR ?= build/slot_stalls
SLOT_STALLS_fixed := +wready_stall=96 +wready_gap=200
SLOT_STALLS_random := +wready_stall=96 +wready_gap=200 +wready_gap_max=600
SLOT_STALLS_none :=
SLOT_STALL_CASES := $(SLOT_STALL_FULL_SEEDS:%=slot_f_s%) \
	$(foreach seed,$(SLOT_STALL_SEEDS),$(SLOT_STALL_SHAPES:%=slot_%_s$(seed)))
# The slot cases with late reads (A: every read 200 cycles late; B: the
# vector-plane reads 178 to 190) run again under the fixed stalls, since
# the block pace that the stalls bring about meets the late reads there.
SLOT_STALL_LATE_SEEDS ?= 1 2 3 4
SLOT_STALLS_late := $(SLOT_STALLS_fixed) $(SLOT_READS_a)
SLOT_STALLS_vlate := $(SLOT_STALLS_fixed) $(SLOT_READS_b)
SLOT_STALL_RUNS := $(foreach name,$(SLOT_STALL_CASES),fixed-$(name) random-$(name)) \
	$(foreach seed,$(SLOT_STALL_LATE_SEEDS),late-slot_a_s$(seed) $(foreach shape,b6 b5 b4,vlate-slot_$(shape)_s$(seed)))

$(SLOT_STALL_DIR)/files.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(SLOT_MODELS) $(SLOT_RTL) tb/dei_tb_memory.sv tb/dei_tb_lane.sv tb/dei_tb.sv > $@

# A field lost by falling behind is reported aborted, and a report that
# never reached the bench leaves fewer fields reported than delivered, so
# both count as lost. The 'reported aborted' lines are counted as well, in
# case the bench stopped before its field count.
# $(1) run folder holding sim.log, $(2) run name, $(3) simulator status,
# $(4) start in seconds
define slot_stall_verdict
cycles=$$(sed -n 's/^FIGURE block_cycles //p' $(1)/sim.log); \
where=$$(sed -n 's/^SLOT [^:]*: //p' $(1)/sim.log); aborted=$$(grep -c ' reported aborted' $(1)/sim.log); \
fields=$$(awk '/^FIELDS channel [0-9]+: / {delivered += $$4; reported += $$6; lost += $$8 + $$4 - $$6; lanes++} \
	END {if (lanes) print lost + 0, delivered + 0, reported + 0}' $(1)/sim.log); \
set -- $$fields; lost=$${1:-none}; delivered=$${2:-0}; reported=$${3:-0}; \
[ "$$lost" = none ] || [ $$lost -ge $$aborted ] || lost=$$aborted; \
if [ $(3) -eq 0 ] && grep -q '^BENCH PASS' $(1)/sim.log && ! grep -q '^BENCH FAIL' $(1)/sim.log \
	&& [ -n "$$cycles" ] && [ "$$cycles" -le $(SLOT_LIMIT) ] && [ $$aborted -eq 0 ] \
	&& [ "$$lost" = 0 ] && [ $$delivered -gt 0 ] && [ $$reported -eq $$delivered ]; then \
	verdict=PASS; else verdict=FAIL; fi; \
if [ "$$lost" = none ]; then count="fields not counted, $$aborted reported aborted"; \
	else count="$$lost of $$delivered fields lost"; fi; \
echo "$(2): $$verdict, $${where:-no slot measured}, $$count, simulator status $(3), $$(( $$(date +%s) - $(4) )) s" \
	> $(1)/result.txt; \
cat $(1)/result.txt; [ $$verdict = PASS ] || grep -h '^ERROR\|^BENCH' $(1)/sim.log | head -5
endef

# Each run makes its own copy of the case and removes it afterwards, so that
# two runs of one case can go side by side.
$(SLOT_STALL_DIR)/%/result.txt: $(SLOT_STALL_DIR)/files.f FORCE
	@rm -rf $(@D) && mkdir -p $(@D)
	@pattern=$$(echo $* | sed 's/-.*//'); name=$$(echo $* | sed 's/^[a-z]*-//'); seed=$$(echo $* | sed 's/.*_s//'); \
	case $$pattern in fixed) stalls="$(SLOT_STALLS_fixed)";; random) stalls="$(SLOT_STALLS_random)";; \
		none) stalls="$(SLOT_STALLS_none)";; long) stalls="$(SLOT_STALLS_long)";; \
		late) stalls="$(SLOT_STALLS_late)";; vlate) stalls="$(SLOT_STALLS_vlate)";; *) echo "$*: FAIL, no stall pattern $$pattern" > $@; cat $@; exit 0;; esac; \
	start=$$(date +%s); \
	if ! python3 model/gen_cases.py --slot-seeds $$seed --case $$name --out $(@D)/cases --n 2 > $(@D)/cases.log 2>&1; then \
		echo "$*: FAIL, the case could not be made" > $@; cat $@; exit 0; fi; \
	$(call run_simulation,$(SLOT_STALL_DIR)/files.f,dei_tb,$$seed) +test=slot +cases=$(@D)/cases +case=$$name \
		$$stalls +period_ns=6.734 > $(@D)/sim.log 2>&1; \
	status=$$?; rm -rf $(@D)/cases; \
	$(call slot_stall_verdict,$(@D),$*,$$status,$$start)

slot-stalls: $(SLOT_STALL_RUNS:%=$(SLOT_STALL_DIR)/%/result.txt)
	@cat $^ > $(SLOT_STALL_DIR)/summary.txt; \
	echo "== block slot under write stalls"; cat $(SLOT_STALL_DIR)/summary.txt; \
	failed=$$(grep -c ': FAIL' $(SLOT_STALL_DIR)/summary.txt); \
	echo "$$failed of $(words $(SLOT_STALL_RUNS)) runs under write stalls failed"; [ $$failed -eq 0 ]

# The fault run holds WREADY low for 600 core cycles in every 800, three
# times longer than the port budget allows. The lanes then overflow, and
# the run must fail with fields lost or reported aborted.
SLOT_STALLS_long := +wready_stall=600 +wready_gap=200
test-slot-stalls:
	@if $(MAKE) --no-print-directory slot-stalls SLOT_STALL_DIR=build/tests/slot_stalls SLOT_STALL_RUNS=long-slot_f4_s1; then \
		echo "the run passed with WREADY low 600 cycles in 800, where it must fail"; exit 1; fi; \
	result=build/tests/slot_stalls/long-slot_f4_s1/result.txt; \
	lost=$$(sed -n -e 's/.*, \([0-9]*\) of [0-9]* fields lost,.*/\1/p' -e 's/.*, \([0-9]*\) reported aborted,.*/\1/p' $$result); \
	if [ -z "$$lost" ] || [ "$$lost" -eq 0 ]; then \
		echo "the run failed with long write stalls, but lost no field"; exit 1; fi; \
	echo "the run failed with long write stalls as expected: $$(cat $$result)"

# FOUR-STATE SIMULATION
# Reset and a short idle run in which no control output may be unknown.
# The top's run takes the partition's RTL too. The gate-level run takes the
# stitched partition, and the fault run keeps core_rst_n high from the
# start and must fail on outputs that pass with it.
XPROP_SEED ?= 1
XPROP_NETLIST ?= build/dei_chan/$(PLACED).v
XPROP_DIR ?= build/xprop
XPROP_RTL_dei_chan = $(RTL_dei_chan)
XPROP_RTL_dei_top = $(RTL_dei_chan) $(filter-out $(RTL_COMMON),$(RTL_dei_top))
XPROP_FAULT_SIGNALS := apb_irq axi_bready axi_rready

# Exit status of the simulation and the log's verdict must both say pass.
#   $(1) log, $(2) level
define xprop_verdict
grep -E '^(PASS|FAIL|bad|note|xprop)' $(1); \
grep -q -E '^(PASS|FAIL) xprop' $(1) || tail -20 $(1); \
if [ $$status -ne 0 ] || ! grep -q '^PASS xprop $(2)' $(1); then exit 1; fi
endef

xprop-sim: $(LEVELS:%=xprop-sim-%)

#   $(1) level
define xprop_rules
xprop-sim-$(1):
	@mkdir -p $$(XPROP_DIR)
	@start=$$$$(date +%s); \
	$$(call run_xprop_simulation,tb/xprop/$(1).f,$(1)_xprop_tb,$$(XPROP_SEED),$$(XPROP_RTL_$(1))) \
		> $$(XPROP_DIR)/$(1).log 2>&1; status=$$$$?; \
	echo "four-state run of $(1): $$$$(( $$$$(date +%s) - start )) s"; \
	$$(call xprop_verdict,$$(XPROP_DIR)/$(1).log,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call xprop_rules,$(level))))

xprop-sim-gate-dei_chan: $(XPROP_NETLIST)
	@mkdir -p build/xprop/gate_dei_chan
	@{ cat tb/xprop/dei_chan_gate.f; echo $<; } > build/xprop/gate_dei_chan/sources.f
	@: > build/xprop/gate_dei_chan/plusargs.txt
	@start=$$(date +%s); \
	$(call run_gate_simulation,build/xprop/gate_dei_chan/sources.f,build/xprop/gate_dei_chan/plusargs.txt,dei_chan_xprop_tb,$(XPROP_SEED)) \
		> build/xprop/gate_dei_chan/sim.log 2>&1; status=$$?; \
	echo "four-state gate-level run of dei_chan: $$(( $$(date +%s) - start )) s"; \
	$(call xprop_verdict,build/xprop/gate_dei_chan/sim.log,dei_chan)

test-xprop:
	@mkdir -p build/xprop
	@$(call run_xprop_simulation,tb/xprop/dei_top.f,dei_top_xprop_tb,$(XPROP_SEED),$(XPROP_RTL_dei_top) +skip_reset=core_rst_n) \
		> build/xprop/fault.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|bad)' build/xprop/fault.log; \
	if [ $$status -eq 0 ] || grep -q '^PASS' build/xprop/fault.log; then \
		echo "four-state run passed without a core reset"; exit 1; fi; \
	for signal in $(XPROP_FAULT_SIGNALS); do \
		grep -q "^bad $$signal:" build/xprop/fault.log || { echo "four-state run missed $$signal"; exit 1; }; done; \
	echo "four-state run failed without a core reset as expected"

# EQUIVALENCE
# The RTL is proved equal to the synthesized netlist, and that netlist to
# the last one of the layout, register by register. EQ_NETLIST_LEVEL names
# the last netlist.
# The spare flops of the layout have no partner in the synthesized
# netlist: the netlist check takes a copy without them, their outputs at 0.
EQ_DROP := spare_

#   $(1) level
define equivalence_rules
EQ_NETLIST_$(1) ?= build/$(1)/final/$(1).v

equivalence-synth-$(1): build/$(1)/synth.v
	@$$(call run_equivalence,rtl,$(1),build/$(1),build/$(1)/synth.v)

equivalence-$(1): equivalence-synth-$(1) $$(EQ_NETLIST_$(1))
	@$$(call run_equivalence,netlist,$(1),build/$(1),build/$(1)/synth.v,$$(EQ_NETLIST_$(1)))
endef

#   $(1) level, $(2) stage, $(3) script, $(4) input, $(5) variable that names the input
define layout_stage
build/$(1)/$(2).key: $(4) FORCE
	@flow/stamp.sh $$@ "$$(SETTINGS) $$(LEVEL_SETTINGS_$(1))$$(if $$(SETTINGS_$(2)), | $$(SETTINGS_$(2)))" $(3) flow/load.tcl flow/macro_clock.tcl flow/tracks.tcl flow/ports.tcl constraints/$(1)_func.sdc \
		$(if $(filter 4_place,$(2)),flow/spares.tcl) $$(LIBS_$(1)) $$(LEFS_$(1)) $(4)

build/$(1)/$(2).odb: build/$(1)/$(2).key
	@echo "$(2) of $(1)"
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV_$(1)) $(5)=$(4) DB_OUT=$$@ $$(call run_layout,$(3),build/$(1)/logs/$(2).log); \
	echo "$(2) of $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

#   $(1) level, $(2) stage, $(3) script, $(4) input, $(5) more of the environment
define late_stage
build/$(1)/$(2).key: $(4) $$(PARTITION_CLOCK_$(1)) FORCE
	@flow/stamp.sh $$@ "$$(SETTINGS_$(2)) $$(LEVEL_SETTINGS_$(1))" $(3) flow/load.tcl flow/figures.tcl flow/ports.tcl flow/tracks.tcl flow/parasitics.tcl \
		$(if $(filter 5_cts,$(2)),flow/partition_clock.tcl) \
		constraints/$(1)_func.sdc $$(foreach corner,$$(CORNERS),$$(call corner_libs,$(1),$$(corner))) \
		$$(LEFS_$(1)) $$(PARTITION_CLOCK_$(1)) $(4)

build/$(1)/$(2).odb: build/$(1)/$(2).key
	@echo "$(2) of $(1)"
	@mkdir -p build/$(1)/final
	@start=$$$$(date +%s); \
	$$(LAYOUT_ENV_$(1)) $$(CORNER_ENV_$(1)) $(5) DB_IN=$(4) DB_OUT=$$@ \
		$$(call run_layout,$(3),build/$(1)/logs/$(2).log); \
	echo "$(2) of $(1): $$$$(( $$$$(date +%s) - start )) s, peak $$$$(grep -o 'peak [0-9]* MB' \
		build/$(1)/logs/$(2).log | sort -k2 -n | tail -1 | cut -d " " -f 2) MB"; \
	grep '^figures:' build/$(1)/logs/$(2).log || true
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call scan_sim_rules,$(level))))
$(foreach level,$(LEVELS),$(eval $(call equivalence_rules,$(level))))

# PARTITION VIEWS
# The top is built with the partition's LEF and its timing views, written
# from the finished partition with its extracted wires and its clock tree,
# one corner per session.
views-dei_chan: $(VIEWS)/dei_chan.lef

VIEW_SOURCE := build/dei_chan/final/dei_chan.odb $(VIEW_CORNERS:%=build/dei_chan/final/dei_chan_%.spef)

$(VIEW_CORNERS:%=build/dei_chan/final/dei_chan_%.spef): build/dei_chan/8_finish.odb
	@test -f $@

$(VIEWS)/views.key: $(VIEW_SOURCE) FORCE
	@mkdir -p $(VIEWS)
	@flow/stamp.sh $@ "$(LATE_SETTINGS)" flow/abstract.tcl flow/load.tcl constraints/dei_chan_func.sdc \
		$(foreach corner,$(VIEW_CORNERS),$(call corner_libs,dei_chan,$(corner))) $(VIEW_SOURCE)

$(VIEWS)/dei_chan.lef: $(VIEWS)/views.key
	@echo "views of dei_chan"
	@$(foreach corner,$(VIEW_CORNERS),$(LAYOUT_ENV_dei_chan) LIB_FILES="$(call corner_libs,dei_chan,$(corner))" \
		CORNER=$(corner) CLOCK_TREE_BUILT=1 DB_IN=build/dei_chan/final/dei_chan.odb \
		SPEF_FILE=build/dei_chan/final/dei_chan_$(corner).spef VIEW_LIB=$(VIEWS)/dei_chan_$(corner).lib \
		$(if $(filter slow,$(corner)),VIEW_LEF=$@) \
		$(call run_layout,flow/abstract.tcl,build/dei_chan/logs/views_$(corner).log) &&) true

$(VIEWS)/dei_chan_%.lib: $(VIEWS)/dei_chan.lef
	@test -f $@

check-floorplan: $(LEVELS:%=check-floorplan-%) test-check-floorplan

# The check must fail on a floorplan with known faults, made from the placed
# partition by the case's own script.
test-check-floorplan: $(FLOORPLAN_DEF_dei_chan) $(FLOORPLAN_DEF_dei_top)
	@$(call bad_floorplan,dei_chan,floorplan_bad,1)
	@$(call bad_floorplan,dei_top,floorplan_bad_top,0)

#   $(1) level, $(2) case, $(3) routed
define bad_floorplan
mkdir -p build/tests; \
LEF_FILES="$(LEFS_$(1))" DEF_FILE=$(FLOORPLAN_DEF_$(1)) DEF_OUT=build/tests/$(2).def \
	$(call run_check,tests/cases/$(2)/break.tcl) > build/tests/$(2)_make.log || { tail build/tests/$(2)_make.log; exit 1; }; \
if LEVEL=$(1) ROUTED=$(3) DEF_FILE=build/tests/$(2).def LEF_FILES="$(LEFS_$(1))" MAX_LAYER=$(MAX_LAYER_$(1)) \
	$(call run_check,scripts/check_floorplan.tcl) > build/tests/$(2).log 2>&1; then \
	cat build/tests/$(2).log; echo "floorplan check passed a bad floorplan"; exit 1; fi; \
grep -F -f tests/cases/$(2)/expected.txt build/tests/$(2).log | sort -u > build/tests/$(2)_found.txt; \
if [ $$(wc -l < build/tests/$(2)_found.txt) -ne $$(wc -l < tests/cases/$(2)/expected.txt) ]; then \
	cat build/tests/$(2).log; echo "floorplan check missed a fault"; exit 1; fi; \
echo "floorplan check failed the bad floorplan $(2) as expected:"; cat build/tests/$(2)_found.txt
endef

# The check must fail on the partition's last netlist with one NAND gate
# turned into a NOR.
EQ_FAULT_GATE ?= 0
test-equivalence: build/dei_chan/synth.v $(EQ_NETLIST_dei_chan)
	@mkdir -p build/tests/equivalence
	@python3 scripts/netlist_edit.py $(EQ_NETLIST_dei_chan) build/tests/equivalence/faulty.v --top dei_chan \
		--fault $(EQ_FAULT_GATE)
	@$(call run_equivalence,netlist,dei_chan,build/tests/equivalence,build/dei_chan/synth.v,build/tests/equivalence/faulty.v); \
	status=$$?; \
	if [ $$status -ne 1 ]; then echo "equivalence check did not fail the faulty netlist"; exit 1; fi; \
	echo "equivalence check failed the faulty netlist as expected"

tool-versions:
	@$(TOOL_VERSIONS)

# UTILIZATION
# Standard cells of the partition over its core outside the macros and
# their halos, from the stitched design, or from the finished one with
# UTILIZATION_STAGE=final. The test must see the check fail on a limit of
# 0 and on a database that is not there.
.PHONY: utilization-dei_chan test-utilization
UTILIZATION_STAGE ?= $(PLACED)
UTILIZATION_DB = build/dei_chan/$(if $(filter final,$(UTILIZATION_STAGE)),final/dei_chan,$(UTILIZATION_STAGE)).odb

utilization-dei_chan: $(UTILIZATION_DB)
	@mkdir -p build/dei_chan/reports
	@DB_IN=$< $(call run_check,scripts/utilization.tcl) > build/dei_chan/reports/utilization.txt 2>&1; \
		status=$$?; sed -n '/^utilization of/,$$p' build/dei_chan/reports/utilization.txt; \
		grep '^Error' build/dei_chan/reports/utilization.txt; exit $$status

test-utilization: $(UTILIZATION_DB)
	@mkdir -p build/tests
	@if DB_IN=$< UTIL_MAX=0 $(call run_check,scripts/utilization.tcl) > build/tests/utilization_limit.log 2>&1; then \
		cat build/tests/utilization_limit.log; echo "utilization check passed a limit of 0"; exit 1; fi
	@grep '^FAIL utilization' build/tests/utilization_limit.log \
		|| { cat build/tests/utilization_limit.log; echo "utilization check failed with no FAIL line"; exit 1; }
	@if DB_IN=build/tests/missing.odb $(call run_check,scripts/utilization.tcl) > build/tests/utilization_missing.log 2>&1; then \
		cat build/tests/utilization_missing.log; echo "utilization check passed without its database"; exit 1; fi
	@grep '^Error' build/tests/utilization_missing.log
	@echo "utilization check failed on a limit of 0 and on a missing database, as expected"

# CHANNELS
# Every channel of the top, between two partitions or between a partition
# and the core edge, another macro or the top region, is held to the
# requirement's 40 um. The test must see the check fail on a limit of 30 um
# and on a database that is not there.
.PHONY: channels-dei_top test-channels
CHANNELS_DB ?= build/dei_top/$(PLACED).odb
CHANNELS_REPORTS ?= build/dei_top/reports

channels-dei_top: $(CHANNELS_DB)
	@mkdir -p $(CHANNELS_REPORTS)
	@DB_IN=$< CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) $(call run_check,scripts/channels.tcl) \
		> $(CHANNELS_REPORTS)/channels.txt 2>&1; \
		status=$$?; sed -n '/^channels of/,$$p' $(CHANNELS_REPORTS)/channels.txt; \
		grep '^Error' $(CHANNELS_REPORTS)/channels.txt; exit $$status

test-channels: build/dei_top/$(PLACED).odb
	@mkdir -p build/tests
	@if DB_IN=$< CHANNEL_LIMIT_UM=30 $(call run_check,scripts/channels.tcl) > build/tests/channels_limit.log 2>&1; then \
		cat build/tests/channels_limit.log; echo "channel check passed a limit of 30 um"; exit 1; fi
	@grep '^FAIL ' build/tests/channels_limit.log \
		|| { cat build/tests/channels_limit.log; echo "channel check failed with no FAIL line"; exit 1; }
	@if DB_IN=build/tests/missing.odb CHANNEL_LIMIT_UM=$(CHANNEL_LIMIT_UM) $(call run_check,scripts/channels.tcl) \
		> build/tests/channels_missing.log 2>&1; then \
		cat build/tests/channels_missing.log; echo "channel check passed without its database"; exit 1; fi
	@grep '^Error' build/tests/channels_missing.log
	@echo "channel check failed on a limit of 30 um and on a missing database, as expected"

# INPUT WIRE
# Wire on the net of each partition input, up to its port buffer, from the
# finished partition's extracted wires at the slow corner. The test must
# see the check fail on an input whose buffer stands far from its pin and
# on a file without a capacitance unit, and pass the same file with the
# buffer by its pin.
.PHONY: input-wire-dei_chan test-input-wire
INPUT_WIRE_SPEF := build/dei_chan/final/dei_chan_slow.spef

input-wire-dei_chan: $(INPUT_WIRE_SPEF)
	@mkdir -p build/dei_chan/reports
	@python3 scripts/input_wire.py $< --limit-pf $(INPUT_WIRE_LIMIT_PF) > build/dei_chan/reports/input_wire.txt; \
		status=$$?; cat build/dei_chan/reports/input_wire.txt; exit $$status

test-input-wire:
	@mkdir -p build/tests
	@python3 scripts/input_wire.py tests/input_wire/good.spef --limit-pf $(INPUT_WIRE_LIMIT_PF) \
		> build/tests/input_wire_good.log 2>&1 \
		|| { cat build/tests/input_wire_good.log; echo "input wire check failed a good file"; exit 1; }
	@if python3 scripts/input_wire.py tests/input_wire/far_buffer.spef --limit-pf $(INPUT_WIRE_LIMIT_PF) \
		> build/tests/input_wire_far.log 2>&1; then \
		cat build/tests/input_wire_far.log; echo "input wire check passed an input with its buffer far off"; exit 1; fi
	@grep -q '^FAIL input wire: 1 over the limit' build/tests/input_wire_far.log \
		|| { cat build/tests/input_wire_far.log; echo "input wire check missed the far input"; exit 1; }
	@if python3 scripts/input_wire.py tests/input_wire/no_unit.spef --limit-pf $(INPUT_WIRE_LIMIT_PF) \
		> build/tests/input_wire_no_unit.log 2>&1; then \
		cat build/tests/input_wire_no_unit.log; echo "input wire check passed a file without a unit"; exit 1; fi
	@grep '^Error' build/tests/input_wire_no_unit.log
	@echo "input wire check failed on a far port buffer and on a file without a unit, as expected"

# TIMING CORNERS
# The lane and flat timing load one corner per session, because with
# several corners loaded the clock latencies of one corner mix into the
# figures of the other.
TIMING_CORNERS := slow fast
timing_libs = $(LIB_$(1):%=$(PLATFORM_DIR)/lib/%)

# FLAT TIMING
# The top's netlist with the partition's routed netlist and extracted wires
# under each of its instances, in both modes at both corners. Until the top
# is routed its own nets take estimates from its placed database;
# FLAT_TOP_STAGE=final reads the routed top and its extracted wires.
# FLAT_TOP_DIR holds the top's layout and takes the reports.
FLAT_MODES := func shift
FLAT_TOP_STAGE ?= $(PLACED)
FLAT_TOP_DIR ?= build/dei_top
FLAT_ESTIMATE = build/dei_top/flat/dei_top_$(FLAT_TOP_STAGE).spef
flat_top_netlist = $(FLAT_TOP_DIR)/$(if $(filter final,$(FLAT_TOP_STAGE)),final/dei_top,$(FLAT_TOP_STAGE)).v
flat_top_spef = $(if $(filter final,$(FLAT_TOP_STAGE)),$(FLAT_TOP_DIR)/final/dei_top_$(1).spef,$(FLAT_ESTIMATE))
flat_inputs = build/dei_chan/final/dei_chan.v build/dei_chan/final/dei_chan_$(1).spef $(flat_top_netlist) \
	$(call flat_top_spef,$(1))
flat_env = PARTITION_NETLIST=build/dei_chan/final/dei_chan.v PARTITION_SPEF=build/dei_chan/final/dei_chan_$(1).spef \
	TOP_NETLIST=$(flat_top_netlist) TOP_SPEF=$(call flat_top_spef,$(1)) TOP_STAGE=$(FLAT_TOP_STAGE)
FLAT_SESSIONS := $(foreach mode,$(FLAT_MODES),$(TIMING_CORNERS:%=flat-timing-$(mode)-%))
.PHONY: flat-timing $(FLAT_SESSIONS)

build/dei_top/flat/dei_top_%.spef: build/dei_top/%.odb
	@mkdir -p $(@D) build/dei_top/logs
	@DB_IN=$< LIB_FILES="$(call timing_libs,slow)" SPEF_OUT=$@ $(call run_check,scripts/estimate_top.tcl) \
		> build/dei_top/logs/flat_estimate.log 2>&1 || { tail -20 build/dei_top/logs/flat_estimate.log; exit 1; }

#   $(1) mode, $(2) corner
define flat_timing_rules
flat-timing-$(1)-$(2): $$(call flat_inputs,$(2))
	@mkdir -p $(FLAT_TOP_DIR)/reports
	@rm -f $(FLAT_TOP_DIR)/reports/flat_timing.txt
	@start=$$$$(date +%s); \
	LEVEL=dei_top MODE=$(1) CORNER=$(2) LIB_FILES="$$(call timing_libs,$(2))" SDC_FILE=constraints/dei_top_$(1).sdc \
		PARTITION_SDC=constraints/$(PARTITION)_$(1).sdc $$(call flat_env,$(2)) $$(call run_check,scripts/flat_timing.tcl) \
		> $(FLAT_TOP_DIR)/reports/flat_timing_$(1)_$(2).txt 2>&1; \
	status=$$$$?; grep '^summary ' $(FLAT_TOP_DIR)/reports/flat_timing_$(1)_$(2).txt; \
	echo "flat timing, $(1) mode, $(2) corner: $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ] || ! grep -q '^flat timing of dei_top, $(1) mode, $(2) corner: done$$$$' \
		$(FLAT_TOP_DIR)/reports/flat_timing_$(1)_$(2).txt; then \
		grep -E '^(FAIL|Error)' $(FLAT_TOP_DIR)/reports/flat_timing_$(1)_$(2).txt \
			|| tail -20 $(FLAT_TOP_DIR)/reports/flat_timing_$(1)_$(2).txt; exit 1; fi
endef

$(foreach mode,$(FLAT_MODES),$(foreach corner,$(TIMING_CORNERS),$(eval $(call flat_timing_rules,$(mode),$(corner)))))

flat-timing: $(FLAT_SESSIONS)
	@summary=$(FLAT_TOP_DIR)/reports/flat_timing.txt; \
	grep -E '^(top|clocks|unannotated) ' \
		$(FLAT_TOP_DIR)/reports/flat_timing_$(firstword $(FLAT_MODES))_$(firstword $(TIMING_CORNERS)).txt > $$summary \
		|| exit 1; \
	for session in $(subst flat-timing-,,$(FLAT_SESSIONS)); do \
		grep '^summary ' $(FLAT_TOP_DIR)/reports/flat_timing_$$(echo $$session | tr - _).txt >> $$summary || exit 1; \
	done; \
	cat $$summary

# The flat timing must fail on lane clocks with 3 ns of setup uncertainty,
# and on a partition SDC that is missing.
.PHONY: test-flat-timing
test-flat-timing: $(call flat_inputs,slow)
	@mkdir -p build/tests
	@if LEVEL=dei_top MODE=func CORNER=slow LIB_FILES="$(call timing_libs,slow)" SDC_FILE=tests/flat_timing/tight_lane_clocks.sdc \
		PARTITION_SDC=constraints/$(PARTITION)_func.sdc $(call flat_env,slow) $(call run_check,scripts/flat_timing.tcl) \
		> build/tests/flat_timing_tight.log 2>&1; then \
		tail -20 build/tests/flat_timing_tight.log; echo "flat timing passed lane clocks with 3 ns of uncertainty"; exit 1; fi
	@grep '^FAIL func slow: setup slack .* in path group lane0_clk,' build/tests/flat_timing_tight.log \
		|| { tail -20 build/tests/flat_timing_tight.log; echo "flat timing failed with no FAIL line for lane0_clk"; exit 1; }
	@if LEVEL=dei_top MODE=func CORNER=slow LIB_FILES="$(call timing_libs,slow)" SDC_FILE=constraints/dei_top_func.sdc \
		PARTITION_SDC=build/tests/missing.sdc $(call flat_env,slow) $(call run_check,scripts/flat_timing.tcl) \
		> build/tests/flat_timing_missing.log 2>&1; then \
		tail -20 build/tests/flat_timing_missing.log; echo "flat timing passed without the partition's SDC"; exit 1; fi
	@grep '^Error' build/tests/flat_timing_missing.log
	@echo "flat timing failed on tightened lane clocks and on a missing partition SDC, as expected"

# LANE TIMING
# Slack and arrival spread at each lane's capture registers. The partition
# is read from its routed database with its extracted wires, and the top
# flat as above. The rows of the corners are joined into one table.
LANE_INPUTS_dei_chan = build/dei_chan/final/dei_chan.odb build/dei_chan/final/dei_chan_$(1).spef
LANE_ENV_dei_chan = DB_IN=build/dei_chan/final/dei_chan.odb SPEF_FILE=build/dei_chan/final/dei_chan_$(1).spef
LANE_INPUTS_dei_top = $(call flat_inputs,$(1))
LANE_ENV_dei_top = $(call flat_env,$(1))
LANE_REPORTS_dei_chan := build/dei_chan/reports
LANE_REPORTS_dei_top = $(FLAT_TOP_DIR)/reports
.PHONY: $(LEVELS:%=lane-timing-%) $(foreach level,$(LEVELS),$(TIMING_CORNERS:%=lane-timing-$(level)-%))

#   $(1) level, $(2) corner
define lane_timing_rules
lane-timing-$(1)-$(2): $$(call LANE_INPUTS_$(1),$(2))
	@mkdir -p $$(LANE_REPORTS_$(1))
	@start=$$$$(date +%s); \
	LEVEL=$(1) CORNER=$(2) LIB_FILES="$$(call timing_libs,$(2))" SDC_FILE=constraints/$(1)_func.sdc \
		$$(call LANE_ENV_$(1),$(2)) $$(call run_check,scripts/lane_timing.tcl) \
		> $$(LANE_REPORTS_$(1))/lane_timing_$(2).txt 2>&1; \
	status=$$$$?; echo "lane timing of $(1), $(2) corner: $$$$(( $$$$(date +%s) - start )) s"; \
	if [ $$$$status -ne 0 ] || ! grep -q '^lane timing of $(1) at $(2): ' $$(LANE_REPORTS_$(1))/lane_timing_$(2).txt; then \
		tail -20 $$(LANE_REPORTS_$(1))/lane_timing_$(2).txt; exit 1; fi
endef

#   $(1) level
define lane_table_rules
lane-timing-$(1): $(TIMING_CORNERS:%=lane-timing-$(1)-%)
	@table=$$(LANE_REPORTS_$(1))/lane_timing.txt; rm -f $$$$table; \
	for corner in $(TIMING_CORNERS); do \
		sources=$$$$(grep -E '^(design|top|partitions|clocks|unannotated) ' $$(LANE_REPORTS_$(1))/lane_timing_$$$$corner.txt) \
			|| exit 1; \
		echo "$$$$sources" | sed "s/^/$$$$corner: /" >> $$$$table; \
	done; \
	echo >> $$$$table; \
	grep -A1 '^Lane ' $$(LANE_REPORTS_$(1))/lane_timing_$(firstword $(TIMING_CORNERS)).txt >> $$$$table || exit 1; \
	for corner in $(TIMING_CORNERS); do \
		grep -E "^lane[0-9]* +$$$$corner " $$(LANE_REPORTS_$(1))/lane_timing_$$$$corner.txt >> $$$$table || exit 1; \
	done; \
	cat $$$$table
endef

$(foreach level,$(LEVELS),$(foreach corner,$(TIMING_CORNERS),$(eval $(call lane_timing_rules,$(level),$(corner)))))
$(foreach level,$(LEVELS),$(eval $(call lane_table_rules,$(level))))

# FULL SIGN-OFF
# Both levels to GDS, the sign-off command in full on each, then the
# project's own checks of both levels. Every run and check goes ahead
# after a failure, and those that failed are listed at the end. It runs
# outside CI and takes over an hour.
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
RELEASE_CHECKS := clock-report-dei_chan clock-report-dei_top utilization-dei_chan lane-timing-dei_chan lane-timing-dei_top \
	scan-sim-dei_chan scan-sim-dei_top trace-chains-dei_chan trace-chains-dei_top input-wire-dei_chan \
	check-floorplan-dei_chan check-floorplan-dei_top channels-dei_top flat-timing xprop-sim slot-latency slot-cases \
	slot-late-full slot-stalls \
	equivalence-dei_chan equivalence-dei_top area-account views check-views spare-report-dei_chan spare-report-dei_top

# Settings that differ from a check's default
CHECK_SETTINGS_utilization-dei_chan := UTILIZATION_STAGE=final
CHECK_SETTINGS_lane-timing-dei_top := FLAT_TOP_STAGE=final
CHECK_SETTINGS_flat-timing := FLAT_TOP_STAGE=final
CHECK_SETTINGS_slot-latency := SLOT_LATENCY=200
CHECK_SETTINGS_slot-late-full := -j4
CHECK_SETTINGS_slot-stalls := -j4

.PHONY: signoff
signoff:
	$(MAKE) finish-dei_chan views-dei_chan
	$(MAKE) finish-dei_top
	@failed=""; \
	for level in $(LEVELS); do \
		echo "== signoff run signoff/$$level.toml"; \
		$(SIGNOFF) run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || failed="$$failed signoff-$$level"; \
	done; \
	$(foreach check,$(RELEASE_CHECKS), \
		echo "== $(check) $(CHECK_SETTINGS_$(check))"; \
		$(MAKE) --no-print-directory $(check) $(CHECK_SETTINGS_$(check)) || failed="$$failed $(check)";) \
	if [ -n "$$failed" ]; then echo "release sign-off failed:$$failed"; exit 1; fi; \
	echo "release sign-off: both sign-off runs and all $(words $(RELEASE_CHECKS)) checks passed"

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	@scripts/ci.sh

# VIEWS, PICTURES, AREA ACCOUNT, SPARE REPORT, PIN MAP, CHAIN TRACE
include flow/views.mk
include flow/pictures.mk
include flow/area.mk
include flow/spares.mk
include flow/integration.mk
include flow/chain_trace.mk
