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
# The partition's core in whole sites and rows, 1,907.52 x 1,784.16 um:
# the routed standard cells of the two-strip fetch (1.78 mm2) at 62% of
# the core outside the macros and their halos, both sides grown by the
# same factor so that the die stays a strip of about 5:1, and four rows
# more for the spare groups of a finer grid.
PARTITION_SITES := 3974
PARTITION_ROWS := 472
HALO_UM := 10
# Facing SRAMs share a channel of their pins. At 36 um, with signals on
# Metal5 and below, global routing found 339 nets for 233 tracks across a
# window-bank pair's channel. At 56 um the first route still left 54
# tracks over at the mouth of window banks 0 and 1, and 53 up the strip
# west of the SRAMs, where read data of the channels' closed ends went
# round; at 80 um 14 single tracks are left over the whole partition.
CHANNEL_UM := 80
# The south pair's channel is wider: its nets can leave only eastwards or
# over the two-back SRAM. Global routing found 563 nets for 472 tracks
# across its edge at 36 um once TopMetal1 had its true pitch, and 644 for
# 504 at 64 um after a small change to the RTL.
SOUTH_CHANNEL_UM := 100
# The routed partition stands at 62% within one point.
UTIL_TARGET := 0.62
UTIL_TOLERANCE := 0.01
UTIL_MAX := 0.68
# The block's outline, a strip of about 5:1.
ASPECT_MIN := 4.5
ASPECT_MAX := 5.5
# The requirement's widest channel beside a partition.
CHANNEL_LIMIT_UM := 40
# The write buffer's SRAMs take a column of 800 um east of the region's
# logic, which keeps its width from before.
TOP_REGION_UM := 2100
TOP_CHANNEL_UM := 40
# The top's SRAM pairs share channels with their read registers; at 50 um
# global routing found 937 nets for 641 tracks across the vector store's,
# and at 80 um still 879 for 765.
TOP_SRAM_CHANNEL_UM := 80
# The read data of the channels' closed west ends go south to the read
# buffer, partly down the strip west of the SRAM stack, which takes no
# cells. At 10 um that strip carried 31 wires on 24 tracks in each gcell,
# 400 tracks over in all.
TOP_SRAM_WEST_UM := 60
TOP_VECTOR_CHANNEL_UM := 110
# The write buffer's pairs along the east edge of the top region share a
# channel of their write data and read registers, and leave the height of
# u_chan0's chain pins open by this much on either side.
TOP_BUFFER_CHANNEL_UM := 60
TOP_BUFFER_OPEN_UM := 40
# The south edge's AXI, APB and test pins keep to the region's west part.
TOP_SOUTH_PINS_UM := 1300
SOUTH_BAND_UM := 40
# The AXI outputs' budget is 2.7 ns against the registers' mean clock
# arrival. The top's repair sees only the top region's registers, whose
# mean arrives 0.1 to 0.3 ns after the whole block's. Flat timing found
# axi_wdata up to 0.174 ns short with no margin and 0.028 ns short with
# 3.0 ns, so repair takes 3.2 ns. With the partitions of release 1.4 the
# block's mean at the fast corner came 0.2 ns after the write path's
# registers, and flat timing found axi_awaddr 0.047 ns short of hold, so
# repair holds the same outputs 0.2 ns past the top region's mean. The
# scan outputs take the same hold margin: with the write buffer's column,
# flat timing in shift mode found scan_out[2] 0.036 ns short of hold.
OUTPUT_MARGIN_dei_top := {axi_* scan_out*} core_clk 3.2 0.2
# The core clock pin on the south edge, near the middle of the strip.
CORE_CLOCK_PIN_UM := 5427
# Rows above the partitions' north halo for the buffers and diodes of the
# lane ports, whose pins stand right above the partitions' lane pins.
NORTH_BAND_UM := 20

# ROUTING LAYERS
MIN_LAYER := Metal2
MAX_LAYER_dei_chan := Metal5
MAX_LAYER_dei_top := TopMetal1

# SCAN
# Delay cell behind each scan input port of the top whose chain starts at
# its own registers.
SCAN_IN_DELAY_CELL := sg13g2_dlygate4sd3_1
# Delay cells behind each lane data port of the top, for the shift mode's
# input hold (about 0.54 ns each at the slow corner).
LANE_DATA_DELAY_CELLS := sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1

# PLACEMENT
# Repair may size the scan flops but never turn them back into plain ones.
PLACE_DONT_USE := sg13g2_df* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
PLACE_DENSITY := 0.68
# Reset and scan enable pins get planned trees from their roots, with the
# Liberty fanout limit at every node and each group of pins within the
# span. The register and macro pins of each tie cell get a tie cell for
# each group. The cells double in strength, and the first drives up to the
# load given.
DISTRIBUTION_PINS := RESET_B SCE
DISTRIBUTION_FANOUT := 8
DISTRIBUTION_SPAN_UM := 100
DISTRIBUTION_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
DISTRIBUTION_LOAD_PF := 0.08
# Spare groups for metal-only changes, placed after global placement. The
# partition's stand on a grid over the die (columns rows); the top's on
# rows (number, height in um, columns of SPARE_COLUMNS_UM), with row 0 in
# the south band (height, x offset from each up_stall pin in um). Every
# tied input of a group shares a tie cell with at most
# DISTRIBUTION_FANOUT others.
SPARE_GROUP := sg13g2_sdfrbpq_1 2 sg13g2_nand2_1 4 sg13g2_nor2_1 4 sg13g2_inv_1 4 sg13g2_inv_4 2 sg13g2_buf_4 2 \
	sg13g2_mux2_1 2 sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_xor2_1 2 sg13g2_antennanp 4
SPARE_TIE_CELL := sg13g2_tielo
SPARE_WIDTH_UM := 40
SPARE_CLOCK_PORT := core_clk
# Seven columns by six rows: on a grid of six columns, cells of 318 um by
# 296 um left 256 flip-flops up to 306 um from their group.
SPARE_GRID_dei_chan := 7 6
SPARE_OMIT_dei_chan :=
# Rows 6 to 8 gather six groups within 150 um of the interrupt and control
# registers at (800, 170) um, row 9 serves the write path's stores, row
# 10 the chain head between the write buffer's SRAMs, and row 11 the
# vector store's channel from below its SRAMs: groups in the channel
# itself sent the SRAMs' read nets round them, up to 103 fF on a pin
# whose limit is 64.
SPARE_COLUMNS_UM_dei_top := 130 390 650 910 1170 730 870 800 1040 1450 1700 1950
SPARE_ROWS_dei_top := 1 173.03 0/1/2/3/4/9/10/11 2 519.08 0/1/2/3/4/9/11 3 875.88 1/3/4 4 1218.44 1/3/4/9/10/11 \
	5 1546.00 1/3/4/9/11 \
	6 110 5/6 7 170 7 8 240 5/6 9 700 8 10 1004 9/10/11 11 800 0/1/2
SPARE_BAND_dei_top := 20 -100
SETUP_MARGIN := 0.05
# Offset of every SRAM's clock ahead of the flip-flops (the plan, SRAM timing).
MACRO_CLOCK_OFFSET := 0.6

# CORNERS
# From the clock tree on, every stage repairs and reports the slow and the
# fast corner in one session. The views of the partition take the typical
# corner as well.
CORNERS := slow fast
VIEW_CORNERS := slow typ fast

# CLOCK TREE
# The stage reads the placed design, or the stitched one once a stage runs
# between the two.
CTS_INPUT ?= 4_1_stitch
# The plan leaves 0.4 ns of skew to a partition's tree; 0.1 of it is kept
# for routing. Leaves take eight sinks, the Liberty fanout limit.
CTS_MAX_SKEW := 0.3
CTS_CLUSTER_SIZE := 8
# The top region's tree spans the die's width. With every buffer size it
# was 13 to 15 levels deep and its registers came 5.25 ns after the clock
# pin, over the 5.1 ns of insertion that the block may have; with only the
# two largest buffers they came at 4.33 ns. The partitions keep every size.
CTS_BUFFERS_dei_chan :=
CTS_BUFFERS_dei_top := sg13g2_buf_8 sg13g2_buf_16
# SRAMs are clocked ahead of their registers by the plan's offset, through
# a tap buffer whose size sets the last part of it.
EARLY_CLOCK_MASTERS := RM_IHPSG13_*
SRAM_CLOCK_OFFSET := 0.6
SRAM_TAP_CELLS := sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
SRAM_TAP_LEVELS := 6
LANE_DATA_PORTS_dei_chan := lane_data*
LANE_DATA_PORTS_dei_top := lane0_data* lane1_data* lane2_data* lane3_data*
# Only the partition holds capture registers; at the top the lane pins
# run straight into the partitions.
LANE_BRANCH_LEVELS := dei_chan
LANE_ROOT_CELL := sg13g2_buf_8
LANE_LEAF_CELL := sg13g2_buf_4
CLOCK_PORT_REACH_UM := 20
# The partitions' clock runs along the south band on repeaters a few
# hundred um apart; delay cells, coarse then fine, even out the arrivals.
TRUNK_CELL := sg13g2_buf_8
TRUNK_STEP_UM := 400
TRUNK_Y_UM := 15.12
TRUNK_BRANCH_Y_UM := 30.24
TRUNK_DELAY_CELLS := sg13g2_dlygate4sd3_1 sg13g2_buf_2
PORT_BUFFER_CELL := sg13g2_buf_4
# Wire that a partition input may carry inside the partition, up to its
# port buffer.
INPUT_WIRE_LIMIT_PF := 0.1
# Hold into the SRAMs' inputs is repaired with this much in hand, the
# margin that the kit's SRAMs have needed at sign-off.
HOLD_MARGIN := 0.1

# CLOCK REPORT
# Targets of the plan's clocking: the core figures count every core
# flip-flop of the level, those inside partitions included.
CORE_CLOCK := core_clk
CORE_INSERTION_NS := 5.1
CORE_SKEW_NS := 0.8
LANE_INSERTION_NS := 1.5
LANE_SPREAD_NS := 0.3
SRAM_OFFSET_TOLERANCE := 0.15
SRAM_TAP_STAGES := 3

# GLOBAL ROUTE
# The partition's signals stay on Metal5 and below, so that the top owns
# TopMetal1 over it; the top routes up to TopMetal1.
ROUTE_MAX_LAYER_dei_chan := Metal5
ROUTE_MAX_LAYER_dei_top := TopMetal1
# Metal2 loses the most capacity, where the cells' pins crowd it. Metal5
# at 0.1 or more overflowed global routing at the mouth of the south-west
# SRAM pair (595 nets over 462 tracks). The top's read data run south past
# the SRAM stack on the vertical layers: at 0.45 and 0.1 on Metal2 and
# Metal4 its global route left about 1,500 tracks over the adjusted
# capacity, at 0.2 and none 19 single tracks, and detailed routing takes
# under a minute either way. The partition's Metal2 at 0.4 leaves 4.
GRT_ADJUST_dei_chan := Metal2 0.4 Metal3 0.15 Metal4 0.1 Metal5 0.05
GRT_ADJUST_dei_top := Metal2 0.2 Metal3 0.15 Metal4 0.0 Metal5 0.05 TopMetal1 0.0
# Capacity taken away over each SRAM of the level.
GRT_MACRO_ADJUST_dei_chan :=
GRT_MACRO_ADJUST_dei_top := TopMetal1 0.8
GRT_SETUP_MARGIN := 0.03
GRT_HOLD_MARGIN := 0.05
ANTENNA_CELL := sg13g2_antennanp
ANTENNA_MARGIN := 10
# A diode beside a partition pin must find a free row this close to it.
# The top region's rows stand 41 um from u_chan0's west pins; with a
# reach of 20 um their diodes went by the drivers, 480 um away, and two
# Metal3 legs to the pins still broke the antenna rule (260 and 211).
DIODE_REACH_UM := 60

# EXTRACTION
# The kit's rules give nominal wires. Sign-off scales their capacitance by
# 1.12 at the slow corner and 0.88 at the fast one, and the flow does the
# same from routing on, so that its slack is sign-off's.
RC_RULES := $(PLATFORM_DIR)/IHP_rcx_patterns.rules
RC_SCALE := slow 1.12 typ 1 fast 0.88

# DETAILED ROUTE
DRT_END_ITER := 64
# Rounds of diodes and routing after the first, while markers or antenna
# faults stay.
DRT_ROUNDS := 2

# ECO
# One round of repair on the extracted wires runs between routing and the
# finish; FINISH_INPUT=7_route leaves it out.
FINISH_INPUT ?= 7_eco
# The ECO aims above zero: at the chain outputs the flow's slack read
# 0.07 ns better than sign-off's (+0.037 against -0.031 ns).
ECO_SETUP_MARGIN := 0.1
# Rounds of repair and routing, each on the extracted wires of the one
# before, while a round still touches nets. With the write buffer's
# column, one round at the top left a vector-store address path 0.031 ns
# short in flat timing, and a second round brought flat timing to +0.092
# ns of setup and +0.096 ns of hold.
ECO_ROUNDS_dei_chan := 2
ECO_ROUNDS_dei_top := 2
# Extraction at the top takes the cut layers' resistance from the kit's
# LEF, as sign-off does (flow/parasitics.tcl). The partition's short
# routes keep the platform's value, on which its layout was signed off.
CUT_RESISTANCE_dei_top := lef
# An SRAM read register further than this from its pin overloads the pin,
# and the ECO lets repair buffer its net.
READ_REGISTER_REACH_UM := 150

# FINISH
# Fill cells only: decap cells placed after routing break a Metal1 rule.
FILL_CELLS := sg13g2_fill_1 sg13g2_fill_2
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PYTHON_EXE ?= python3

# EQUIVALENCE
# The checks hold the scan shift off and leave out the scan outputs, which
# the stitched chains drive.
CLOCKS_dei_chan := core_clk lane_clk
CLOCKS_dei_top := core_clk lane0_clk lane1_clk lane2_clk lane3_clk apb_clk
EQ_HOLD := scan_en=0
EQ_CUT := scan_out
