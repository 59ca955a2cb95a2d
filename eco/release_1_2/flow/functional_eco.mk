# RELEASE 1.2: FUNCTIONAL ECO ON RELEASE 1.1
# The RTL and the bench of release 1.1 stay as they are; the patches in
# eco/ are applied to a copy in the build folder, from which the ECO's
# netlist, bench and checks are built.
ECO_DIR := build/dei_top_eco
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*/*.sv tb/*.sv))

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(ECO_PATCHES) $(ECO_COPIED)
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $@
	@echo "sources of release 1.2: $(notdir $(ECO_PATCHES)) applied to a copy in $(ECO_SRC)"

RTL_ECO = $(addprefix $(ECO_SRC)/,$(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv)))

# SYNTHESIS OF THE PATCHED RTL
# The same script and settings as release 1.1's top; the ECO takes its
# changed cones from this netlist, and equivalence compares the final
# netlist with it.
$(ECO_DIR)/synth.key: $(ECO_SRC)/stamp FORCE $(filter build/%,$(LIBS_dei_top) $(LEFS_dei_top))
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@flow/stamp.sh $@ "$(SETTINGS) $(LEVEL_SETTINGS_dei_top)" tools/synth.tcl constraints/dei_top_func.sdc $(LIBS_dei_top) \
		$(LEFS_dei_top) $(RTL_ECO)

$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.key
	@echo "synthesis of the patched dei_top"
	@$(call run_synthesis,dei_top,$(ECO_DIR),constraints/dei_top_func.sdc,$(LIBS_dei_top),$(LEFS_dei_top),$(RTL_ECO))
	@cat $(ECO_DIR)/synth_summary.txt

.PHONY: synth-eco
synth-eco: $(ECO_DIR)/synth.v

# CHANGED CONES
# The registers whose next state the patch changes, or which it adds,
# with the pin that their cone drives. An omitted register fails the
# equivalence of the ECO's netlist with the patched netlist.
ECO_ENDPOINTS := 'u_regs\.irq_status\[([0-3]|1[2-5])\]:D' 'u_regs\.irq_enable\[1[2-5]\]:D' 'u_regs\.irq_level:D' \
	'u_regs\.waiting\[[0-3]\]:D' 'u_regs\.shadow_read\[[0-3]\]:D' 'u_regs\.gen_statistics\[[0-3]\]\.u_report_gate\.u_cell:GATE'
# Reset and scan enable leaves of the new flip-flops, as the trees' own.
ECO_DISTRIBUTION_CELL := sg13g2_buf_1
# The scan fault run breaks the link into a new flip-flop.
ECO_SCAN_FAULT_FLOP := u_regs.irq_enable[12]

$(ECO_DIR)/eco_cones.tsv: $(ECO_DIR)/synth.v scripts/eco_cones.py $(filter build/%,$(LEFS_dei_top))
	@python3 scripts/eco_cones.py $< --lef $(LEFS_dei_top) $(ECO_ENDPOINTS:%=--endpoint %) --out $@

# ECO STAGE
# Release 1.1's final top database with its extracted wires is the start.
ECO_START := build/dei_top/final/dei_top
$(ECO_DIR)/eco.key: $(ECO_DIR)/eco_cones.tsv $(ECO_START).odb FORCE
	@mkdir -p $(ECO_DIR)/final $(ECO_DIR)/logs $(ECO_DIR)/reports
	@flow/stamp.sh $@ "$(SETTINGS_7_eco) $(SETTINGS_8_finish) $(LEVEL_SETTINGS_dei_top) $(ECO_DISTRIBUTION_CELL) $(DISTRIBUTION_FANOUT)" \
		flow/functional_eco.tcl flow/load.tcl flow/figures.tcl flow/ports.tcl flow/parasitics.tcl constraints/dei_top_func.sdc \
		$(foreach corner,$(CORNERS),$(call corner_libs,dei_top,$(corner))) $(LEFS_dei_top) $< $(ECO_START).odb \
		$(CORNERS:%=$(ECO_START)_%.spef) build/dei_top/4_1_stitch_chains.tsv

$(ECO_DIR)/eco.odb: $(ECO_DIR)/eco.key
	@echo "functional ECO of dei_top"
	@start=$$(date +%s); \
	$(LAYOUT_ENV_dei_top) $(CORNER_ENV_dei_top) CLOCK_TREE_BUILT=1 DB_IN=$(ECO_START).odb SPEF_BASE=$(ECO_START) \
		ECO_CONES=$(ECO_DIR)/eco_cones.tsv CHAINS_IN=build/dei_top/4_1_stitch_chains.tsv ECO_DISTRIBUTION_CELL=$(ECO_DISTRIBUTION_CELL) DISTRIBUTION_FANOUT=$(DISTRIBUTION_FANOUT) \
		REPORT_DIR=$(ECO_DIR)/reports FINAL_DIR=$(ECO_DIR)/final DB_OUT=$@ \
		$(call run_layout,flow/functional_eco.tcl,$(ECO_DIR)/logs/functional_eco.log); \
	echo "functional ECO of dei_top: $$(( $$(date +%s) - start )) s"; \
	grep -E '^(figures:|functional eco)' $(ECO_DIR)/logs/functional_eco.log

$(ECO_DIR)/final/dei_top.def $(ECO_DIR)/final/dei_top.odb $(ECO_DIR)/final/dei_top.v $(ECO_DIR)/final/dei_top_chains.tsv: \
		$(ECO_DIR)/eco.odb
	@test -f $@

$(ECO_DIR)/final/dei_top.gds: $(ECO_DIR)/final/dei_top.def $(filter build/%,$(GDS_dei_top))
	@$(PYTHON_EXE) flow/merge_gds.py --def $< --lef $(LEFS_dei_top) --gds $(GDS_dei_top) \
		--map $(PLATFORM_DIR)/sg13g2.map --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ \
		> $(ECO_DIR)/logs/merge_gds.log 2>&1 || { cat $(ECO_DIR)/logs/merge_gds.log; exit 1; }
	@tail -1 $(ECO_DIR)/logs/merge_gds.log

.PHONY: eco-dei_top
eco-dei_top: $(ECO_DIR)/final/dei_top.gds

# EQUIVALENCE
# The patched RTL against its synthesized netlist, and that netlist
# against the ECO's final netlist, which proves the copied cones, the
# sweep and the hand-made read path.
.PHONY: eco-equivalence-synth eco-equivalence
eco-equivalence-synth: $(ECO_DIR)/synth.v
	@$(call run_equivalence,rtl,dei_top,$(ECO_DIR),$(ECO_DIR)/synth.v,,$(RTL_ECO))

eco-equivalence: eco-equivalence-synth $(ECO_DIR)/final/dei_top.v
	@$(call run_equivalence,netlist,dei_top,$(ECO_DIR),$(ECO_DIR)/synth.v,$(ECO_DIR)/final/dei_top.v,$(RTL_ECO))

# HAND-OFF VIEWS OF RELEASE 1.2
# The block views of flow/views.mk, made from the ECO's layout into a
# folder of their own, and read back by the view check.
ECO_VIEW_SETTINGS := BLOCK_FINAL=$(ECO_DIR)/final BLOCK_WORK=$(ECO_DIR)/views BLOCK_VIEWS=build/views_1_2 \
	BLOCK_SOURCE=$(ECO_DIR)/eco.odb BLOCK_LOGS=$(ECO_DIR)/logs BLOCK_CHECK=$(ECO_DIR)/check_views

.PHONY: eco-views eco-check-views
eco-views: $(ECO_DIR)/final/dei_top.gds
	@$(MAKE) --no-print-directory views $(ECO_VIEW_SETTINGS)

eco-check-views: eco-views
	@$(MAKE) --no-print-directory check-views $(ECO_VIEW_SETTINGS)

# NEW PATHS
# Setup and hold slack of the paths through the ECO's added cells, in
# each mode at both corners, on its extracted wires.
.PHONY: eco-paths
eco-paths: $(ECO_DIR)/final/dei_top.gds
	@rm -f $(ECO_DIR)/reports/eco_paths.txt
	@$(foreach mode,func shift, \
		$(LAYOUT_ENV_dei_top) $(CORNER_ENV_dei_top) CLOCK_TREE_BUILT=1 MODE=$(mode) SDC_FILE=constraints/dei_top_$(mode).sdc \
			DB_IN=$(ECO_DIR)/final/dei_top.odb SPEF_BASE=$(ECO_DIR)/final/dei_top \
			ECO_CELLS=$(ECO_DIR)/reports/functional_eco_cells.txt $(call run_check,scripts/eco_paths.tcl) \
			> $(ECO_DIR)/reports/eco_paths_$(mode).log 2>&1 \
			|| { grep -E '^Error' $(ECO_DIR)/reports/eco_paths_$(mode).log || tail -5 $(ECO_DIR)/reports/eco_paths_$(mode).log; exit 1; }; \
		grep '^eco paths' $(ECO_DIR)/reports/eco_paths_$(mode).log >> $(ECO_DIR)/reports/eco_paths.txt || exit 1;)
	@cat $(ECO_DIR)/reports/eco_paths.txt

# AREA OF THE REGISTER UNIT
# The area account of release 1.1's final top netlist and of the ECO's,
# unit by unit.
.PHONY: eco-area-account
eco-area-account: $(ECO_DIR)/final/dei_top.v build/dei_top/final/dei_top.v
	@mkdir -p $(ECO_DIR)/reports
	@for netlist in build/dei_top/final/dei_top.v $(ECO_DIR)/final/dei_top.v; do \
		python3 scripts/area_account.py $$netlist $(AREA_LIBS_dei_top:%=--liberty %) --levels 1 \
			--out $(ECO_DIR)/reports/area_account_$$(echo $$netlist | cut -d/ -f2).txt > /dev/null || exit 1; \
		grep -E '^(u_regs|standard cells) ' $(ECO_DIR)/reports/area_account_$$(echo $$netlist | cut -d/ -f2).txt \
			| sed "s|^|$$netlist: |" || exit 1; \
	done
