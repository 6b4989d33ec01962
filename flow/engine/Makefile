# make synth, floorplan, place, check, cts, grt, route, final (or all)
# builds the engine in build/engine_flow, the lanes standing as macros
# make scan-enable, scan-shift, four-state: netlist tests (flow/common/test.mk)

include $(dir $(lastword $(MAKEFILE_LIST)))design.mk
include $(PROJECT_DIR)/flow/common/stages.mk

BUILD ?= $(PROJECT_DIR)/build/engine_flow
DESIGN_CONFIG := $(ENGINE_DIR)/config.mk
TOP := $(ENGINE_TOP)
RTL := $(ENGINE_RTL)
SDC := $(ENGINE_SDC)
RESETS := rst_n apb_rst_n
DONT_USE := $(ENGINE_DONT_USE)
BLACKBOXES := $(ENGINE_BLOCKS)
THREADS ?= 8

include $(PROJECT_DIR)/tools/flow.mk
include $(PROJECT_DIR)/tools/units.mk

COMMON := $(PROJECT_DIR)/flow/common
FLOW_FILES := $(DESIGN_CONFIG) $(ENGINE_DIR)/design.mk $(TOOLS_DIR)/flow.mk
LANE_VIEW_FILES := $(LANE_LEF) $(LANE_LIB_SLOW) $(LANE_LIB_FAST)
SETTINGS := $(TOOL_VERSIONS) $(DONT_USE)

.PHONY: all netlist synth floorplan place check cts early
all: check final
netlist: $(BUILD)/synth/$(TOP).v
synth: $(BUILD)/synth/1_synth.odb
floorplan: $(BUILD)/floorplan/2_floorplan.odb
place: $(BUILD)/place/timing.rpt
check: $(BUILD)/place/check.log
cts: $(BUILD)/cts/timing.rpt

# synthesis, the lanes as boxes timed by their views
$(BUILD)/synth/key: FORCE
	$(call key,$@,$(RTL) $(ENGINE_SDC_FILES) /opt/signoff/sdc.tcl $(LANE_VIEW_FILES) $(TOOLS_DIR)/synth.tcl $(FLOW_FILES),$(SETTINGS) $(RESETS) $(SYNTH_EFFORT))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/key
	rm -rf $(@D)/reports $(@D)/logs
	$(call synthesize,$(@D))

$(BUILD)/synth/1_synth.odb: $(BUILD)/synth/$(TOP).v
	$(call import_netlist,$(@D))

# floorplan: die from the lane outline, lanes, memories, keep-outs and pins,
# scan swap, taps, grid
FLOORPLAN_HOOKS := $(ENGINE_DIR)/die_area.tcl $(ENGINE_DIR)/floorplan.tcl $(COMMON)/scan_swap.tcl $(ENGINE_DIR)/pdn.tcl \
  $(COMMON)/fastroute.tcl

$(BUILD)/floorplan/key: $(BUILD)/synth/1_synth.odb FORCE
	$(call key,$@,$(BUILD)/synth/$(TOP).v $(ENGINE_SDC_FILES) $(LANE_VIEW_FILES) $(FLOORPLAN_HOOKS) $(FLOW_FILES),$(SETTINGS))

$(BUILD)/floorplan/2_floorplan.odb: $(BUILD)/floorplan/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc
	ln -sf $(BUILD)/synth/1_synth.odb $(BUILD)/synth/1_synth.sdc $(@D)/
	$(call layout_stages,$(@D),do-floorplan)

# a first global placement and scan stitching, then placement, repair and
# legalization
$(BUILD)/place/key: $(BUILD)/floorplan/2_floorplan.odb FORCE
	$(call key,$@,$(BUILD)/floorplan/key $(COMMON)/scan_stitch.tcl $(ENGINE_DIR)/place_repair.tcl $(ENGINE_SDC_FILES) $(FLOW_FILES),$(SETTINGS))

$(BUILD)/place/3_place.odb: $(BUILD)/place/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc $(@D)/*.def
	ln -sf $(BUILD)/floorplan/2_floorplan.odb $(BUILD)/floorplan/2_floorplan.sdc $(@D)/
	$(call layout_stages,$(@D),do-place)

# the placed DEF and the timing report at both corners
$(BUILD)/place/report.key: $(BUILD)/place/3_place.odb FORCE
	$(call key,$@,$(BUILD)/place/key $(COMMON)/placed.tcl $(ENGINE_SDC_FILES) /opt/signoff/sdc.tcl,$(SETTINGS))

$(BUILD)/place/timing.rpt: $(BUILD)/place/report.key
	$(call layout_script,$(@D),$(COMMON)/placed.tcl,placed)

# floorplan targets on the placed engine
$(BUILD)/place/check.log: $(BUILD)/place/timing.rpt $(PROJECT_DIR)/scripts/check_engine_floorplan.tcl $(DESIGN_CONFIG)
	ENGINE_CHECK_DESIGN=$(BUILD)/place/3_place.def ENGINE_CHECK_MAX_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) \
	ENGINE_CHECK_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	  openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_engine_floorplan.tcl > $@.tmp 2>&1 || \
	  { grep -v '^\[INFO' $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -v '^\[INFO' $@

# trunk and H by hand, the top's register trees by the tree builder, the
# top balanced to the lanes, then the constraints read again and timing repaired
$(BUILD)/cts/key: $(BUILD)/place/3_place.odb FORCE
	$(call key,$@,$(BUILD)/place/key $(LANE_CLOCK_LATENCY) $(ENGINE_DIR)/clock_tree.tcl $(ENGINE_DIR)/clock_balance.tcl $(ENGINE_DIR)/clock_procs.tcl $(ENGINE_SDC_FILES) /opt/signoff/sdc.tcl $(FLOW_FILES),$(SETTINGS))

$(BUILD)/cts/4_cts.odb: $(BUILD)/cts/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc
	ln -sf $(BUILD)/place/3_place.odb $(BUILD)/place/3_place.sdc $(@D)/
	$(call layout_stages,$(@D),do-cts)

# timing after the tree and after each later stage, at both corners
REPORT_FILES := $(COMMON)/timing_report.tcl $(ENGINE_SDC_FILES) /opt/signoff/sdc.tcl

# in engine-003 eight to ten horizontal gcell edges stayed one or two tracks
# over the adjusted capacity, all with free tracks, in one column at the
# north-west corner of u_lane3, where the west lanes' results and the east
# lanes' headers cross the vertical channel's line next to the lane pins
GRT_EDGES_OVER := 10
# gcell edges of no capacity on the north lanes' south edge carry one net each in the
# last global route: one in engine-008, engine-017 and engine-021, two in engine-022,
# and three in a trial of its RTL (at x = 96.3, 107.2 and 344.9 um), where a top M7
# strap over the lane covers the gcell's whole column; each net crosses from the north
# strip to the south lanes' pins, and detailed routing takes it round the strap with no
# violation
GRT_EDGES_SHORT := 3

# the GDS merge takes the lane's own GDS; the claims register file has no layout
# of the platform's, and stays an empty cell of its LEF outline
LANE_GDS ?= $(LANE_VIEWS)/../final/6_final.gds
FINAL_INPUTS := $(LANE_GDS)
FINAL_VARIABLES := ADDITIONAL_GDS=$(LANE_GDS) GDS_ALLOW_EMPTY='fake.*'

# the routed engine of engine-004 missed setup by 9.8 ps on lane scan outputs and
# hold by 19.2 ps at FF on a scan input, so one ECO round repairs timing on the
# extracted routed database before the final stage. The round first trims the
# clock balance on the extracted wires (clock_trim.tcl), since the tree stage's
# placement estimates left regions up to 50 ps off (engine-005)
ECO_SCRIPT := $(COMMON)/eco.tcl
ECO_INPUTS := $(ENGINE_DIR)/clock_trim.tcl $(ENGINE_DIR)/clock_procs.tcl
ECO_VARIABLES := ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=8 ECO_CLOCK_TCL=$(ENGINE_DIR)/clock_trim.tcl ECO_REPAIR_DESIGN=1

include $(COMMON)/route.mk

# sign-off's early checks on the synthesized netlist, which CI runs before the
# lane has views
early: $(BUILD)/synth/$(TOP).v
	cd $(PROJECT_DIR) && signoff run signoff/engine.toml --early $< --out build/signoff/engine-early

# netlist tests, on the final netlist with the lanes' own; the models are
# those of the top's macros and the lanes'
SIM_NETLIST ?= $(BUILD)/final/6_final.v
SIM_BLOCKS ?= $(PROJECT_DIR)/build/lane/final/6_final.v
SIM_MODELS := $(sort $(wildcard $(PROJECT_DIR)/rtl/models/*.sv))
SIM_CLOCKS := clk=1.111 apb_clk=10
SIM_RESETS := rst_n=clk apb_rst_n=apb_clk
SIM_CONTROLS := *ready *valid apb_pready apb_pslverr

include $(COMMON)/test.mk

# repair buffers of the final database by net group, reach and the step that
# named them, and where the hold buffers lead
.PHONY: buffers
buffers: $(BUILD)/final/buffers.rpt

$(BUILD)/final/buffers.rpt: $(BUILD)/final/6_final.gds $(PROJECT_DIR)/scripts/repair_buffers.tcl
	$(call layout_script,$(BUILD)/final,$(PROJECT_DIR)/scripts/repair_buffers.tcl,buffers,REPORT_DB=$(BUILD)/final/6_final.odb)
	sed -n '/^repair buffers/,$$p' $(BUILD)/final/logs/buffers.log > $@
	test -s $@
	cat $@

# targets that sign-off does not measure, on the final layout
include $(COMMON)/targets.mk
