include $(dir $(lastword $(MAKEFILE_LIST)))design.mk

export PLATFORM = asap7
export DESIGN_NAME = $(LANE_TOP)
export DESIGN_NICKNAME = lane
export VERILOG_FILES = $(LANE_RTL)
export SDC_FILE = $(LANE_SDC)

# libraries: three thresholds, LVT first for taps, tie cells and fill
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LIB_DIR)/$(LANE_MACRO).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LIB_DIR)/$(LANE_MACRO).lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(LIB_DIR)/$(LANE_MACRO).lib
export ADDITIONAL_LIBS = $(LIB_DIR)/$(LANE_MACRO).lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(LANE_MACRO).lef

# floorplan: the die at the frozen outline, the netlist's own size reported
export LANE_UTILIZATION = 54
# the routed lane's cells cover 10.6% more than the synthesized netlist with its
# scan flops (5,914 against 6,543 um2 in lane-008), so the die is sized for that
export LANE_CELL_GROWTH = 11
export LANE_ASPECT = 1.4
# frozen outline of the specification, 186.354 x 133.110 um
export LANE_DIE_HEIGHT = 133.110
export LANE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(LANE_DIR)/size.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl

# macros, keep-outs, taps, grid and pins
export MACRO_PLACEMENT_TCL = $(LANE_DIR)/macros.tcl
export MACRO_PLACE_HALO = 1 1

# the macros stand flush with the west and east core edges, so the rows that
# the taps cut 5 um beside them form the keep-out in front of their pin edges,
# where the 523 pins of each fan out; above and below, 1 um suffices
export MACRO_ROWS_HALO_X = 5
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(LANE_DIR)/pdn.tcl
export POST_PDN_TCL = $(LANE_DIR)/pins.tcl

# layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan: eight chains, stitched by place after a first global placement
export SCAN_CHAINS = 8
export SCAN_MAX_LENGTH = 1500
export SCAN_FIRST_STAGES = *first_stage*
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# placement: cells take about 30% of the rows beside the macros. in the first
# placements of the lane, densities of 0.4 to 0.7 came within 20 ps of each
# other. At 0.5 the lane of lane-007 left four horizontal gcell edges one
# track over in the north walker column, so the walkers are spread further
export PLACE_DENSITY = 0.45

# one site of padding on each side of every cell in global placement spreads
# the walkers north of the middle, where the global routes of the lane left
# one to three gcell edges over capacity without it (run lane-004)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# clock tree: the macros' clock pins are held back from the tree builder and
# hung on the register tree after it, and timing is repaired behind the hook
# once the constraints have measured the tree, at both corners. Hold keeps 6 ps in hand after
# routing for flat timing at the top, which reads hold inside a block 4 to
# 6 ps worse; routing took 3 ps of what repair had left on global routes.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/common/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# macro clock pins within 5 ps of the registers' mean arrival at SS: the
# pins load their buffers more lightly than the registers' leaves, which left
# the lane's register spread at 30 ps with the macros alone at its ends
# (run lane-011)
export CLOCK_MACRO_TOLERANCE = 5
export CLOCK_MACRO_PASSES = 8
export CLOCK_MACRO_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
# with the lane RTL of c2bf663 a margin of 10 ps left an input register 0.3 ps
# short of hold at FF after routing (lane-009)
export HOLD_SLACK_MARGIN = 15

# the tree builder's own picks (RVT) gave 272 ps of mean latency at SS against
# the lane's budget of 250, LVT 217 and SLVT 178, in five levels each. Given
# 20 ps, it spent skew on timing and left 24 ps of the lane's 25 after
# routing; 12 ps, less than it keeps back for routing, has it balance the
# tree (runs lane-001 and lane-005).
LANE_CLOCK_BUFFERS = $(foreach size,4 6f 8 10 12 12f 16f 24,BUFx$(size)_ASAP7_75t_SL)
export CTS_ARGS = -max_skew 12 -buf_list {$(LANE_CLOCK_BUFFERS)}

# repair keeps slews 10% under the library's limit, since routing adds to them:
# in lane-008 eight repair buffers ended 4 ps over the 320 ps limit at SS
export SLEW_MARGIN = 10

# routing
export FASTROUTE_TCL = $(PROJECT_DIR)/flow/common/fastroute.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/common/fillers.tcl
export SKIP_REPORT_METRICS = 1
