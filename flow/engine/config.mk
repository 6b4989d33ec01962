include $(dir $(lastword $(MAKEFILE_LIST)))design.mk

export PLATFORM = asap7
export DESIGN_NAME = $(ENGINE_TOP)
export DESIGN_NICKNAME = engine
export VERILOG_FILES = $(ENGINE_RTL)
export SDC_FILE = $(ENGINE_SDC)

# libraries: RVT first for flops, taps and fill, LVT and SLVT for repair and the
# clock; the lanes and memories by their views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MEMORY_LIBS = $(foreach macro,$(ENGINE_MACROS),$(LIB_DIR)/$(macro).lib)
# the lane's views exist once its flow has run; CI synthesizes the engine
# before that, with the lanes as boxes of their RTL ports
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(LANE_LIB_SLOW))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMORY_LIBS) $(wildcard $(LANE_LIB_FAST))
export ADDITIONAL_LIBS = $(MEMORY_LIBS) $(wildcard $(LANE_LIB_SLOW))
export ADDITIONAL_LEFS = $(wildcard $(LANE_LEF)) $(foreach macro,$(ENGINE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# floorplan
export ENGINE_ASPECT = 1.6
export ENGINE_CORE_MARGIN = 2.16
export ENGINE_WEST_STRIP = 25
# the north strip and the horizontal channel carry every wire between the west and east
# halves; at 35 um global routing overflowed where they cross the vertical channel (engine-003)
export ENGINE_NORTH_STRIP = 55
export ENGINE_EAST_STRIP_MIN = 75
export ENGINE_CHANNEL = 12
export ENGINE_LANE_HALO = 1.08
export ENGINE_MACRO_GAP = 2.16
export PRE_FLOORPLAN_TCL = $(ENGINE_DIR)/die_area.tcl
export FOOTPRINT_TCL = $(ENGINE_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# taps and end caps of the lane's master, whose first threshold is LVT. Sign-off knows
# a tap only by a master of the top's database, so with RVT taps here it took all 972
# n-wells inside the lanes, tied by their LVT taps, as untied (engine-004)
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = $(ENGINE_DIR)/pdn.tcl

# scan flops in place of plain ones. The top stitches its own eight chains
# (scan_in and scan_out 32 to 39, the bits that no lane takes) by place after
# a first global placement, each clock domain on chains of its own. The split
# by flop count must match the constraints, which time chain 39 in apb_clk.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export SCAN_CHAINS = 8
export SCAN_MAX_LENGTH = 1500
export SCAN_FIRST_STAGES = *first_stage*
export SCAN_CLOCK_CHAINS = clk 7 apb_clk 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(ENGINE_DIR)/place_repair.tcl
export PORT_BUFFER_CELL = BUFx4_ASAP7_75t_SL
export PORT_BUFFER_REACH = 10

# clock: own trunk and H, the tree builder grows the top's register trees below its taps
export ENGINE_SDC

# the trunk and H came to 300 ps at the lane pins with LVT buffers and 257 with SLVT, against 250
export ENGINE_CLOCK_BUFFER = BUFx12f_ASAP7_75t_SL
export ENGINE_CLOCK_SPACING = 150
export ENGINE_CLOCK_TREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
# delay steps in the H drive both legs across the channel
export ENGINE_CLOCK_DELAY_BUFFER = BUFx12f_ASAP7_75t_SL
export ENGINE_CLOCK_BALANCE_TOLERANCE = 10
export ENGINE_CLOCK_BALANCE_LIMIT = 24
# delay cells that drive one to three pins: a clock gate's, or the inputs of a region's roots
export ENGINE_CLOCK_GATE_PASSES = 6
export ENGINE_CLOCK_PIN_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export ENGINE_CLOCK_REGION_MIN_FLOPS = 50

# mean flop latency inside the lane from its clock pin, ps at SS with derates,
# written with the lane's views
export ENGINE_LANE_CLOCK_LATENCY ?= $(shell cat $(LANE_CLOCK_LATENCY) 2>/dev/null)
export PRE_CTS_TCL = $(ENGINE_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(ENGINE_DIR)/clock_balance.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# global routing keeps 15% of the tracks for detailed routing, as in the lane; at the
# platform's 25% the crossing at the vertical channel's mouth stayed over (engine-003)
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/common/fastroute.tcl

# repair keeps slews 10% under the library's limit, since routing adds to them (lane-008)
export SLEW_MARGIN = 10

# final report: resistance of the supply-only layers
export PRE_FINAL_REPORT_TCL = $(ENGINE_DIR)/final_report.tcl
