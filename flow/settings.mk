# PLATFORM
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS ?= 4

SRAMS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
CORNER ?= slow
LIB_slow := sg13g2_stdcell_slow_1p08V_125C.lib $(SRAMS:%=%_slow_1p08V_125C.lib)
LIB_fast := sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAMS:%=%_fast_1p32V_m55C.lib)
LIB_typ := sg13g2_stdcell_typ_1p20V_25C.lib $(SRAMS:%=%_typ_1p20V_25C.lib)
KIT_LIBS = $(LIB_$(CORNER):%=$(PLATFORM_DIR)/lib/%)
KIT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(PLATFORM_DIR)/lef/%.lef)

# RTL
# A level's file list can be given on the command line, as for a trial netlist.
RTL_COMMON ?= $(sort $(wildcard rtl/common/*.sv))
RTL_dei_chan ?= $(RTL_COMMON) $(sort $(wildcard rtl/chan/*.sv))
RTL_dei_top ?= $(RTL_COMMON) $(sort $(wildcard rtl/top/*.sv))

# SYNTHESIS
# Scan flops come in after the floorplan, and the only clock gate is the
# one that the RTL wrapper instantiates.
DONT_USE := sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# FLOORPLAN
PARTITION := dei_chan
HALO_UM := 10
CHANNEL_UM := 36
UTIL_TARGET := 0.62
UTIL_MAX := 0.68
TOP_REGION_UM := 1800
TOP_CHANNEL_UM := 40
SOUTH_BAND_UM := 40

# ROUTING LAYERS
MIN_LAYER := Metal2
MAX_LAYER_dei_chan := Metal5
MAX_LAYER_dei_top := TopMetal1

# PLACEMENT
# Repair may size the scan flops but never turn them back into plain ones.
PLACE_DONT_USE := sg13g2_df* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
PLACE_DENSITY := 0.68
SETUP_MARGIN := 0.05
# Offset of every SRAM's clock ahead of the flip-flops (the plan, SRAM timing).
MACRO_CLOCK_OFFSET := 0.6
