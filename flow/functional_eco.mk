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
