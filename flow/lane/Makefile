# make synth, floorplan, place, check (or all) builds the lane in build/lane

include $(dir $(lastword $(MAKEFILE_LIST)))design.mk
include $(PROJECT_DIR)/flow/common/stages.mk

BUILD := $(PROJECT_DIR)/build/lane
DESIGN_CONFIG := $(LANE_DIR)/config.mk
TOP := $(LANE_TOP)
RTL := $(LANE_RTL)
SDC := $(LANE_SDC)
RESETS := rst_n
DONT_USE := $(LANE_DONT_USE)
THREADS ?= 8

include $(PROJECT_DIR)/tools/flow.mk

COMMON := $(PROJECT_DIR)/flow/common
FLOW_FILES := $(DESIGN_CONFIG) $(LANE_DIR)/design.mk $(TOOLS_DIR)/flow.mk
SETTINGS := $(TOOL_VERSIONS) $(DONT_USE)

.PHONY: all synth floorplan place check
all: check
synth: $(BUILD)/synth/1_synth.odb
floorplan: $(BUILD)/floorplan/2_floorplan.odb
place: $(BUILD)/place/timing.rpt
check: $(BUILD)/place/check.log

# synthesis
$(BUILD)/synth/key: FORCE
	$(call key,$@,$(RTL) $(LANE_SDC_FILES) /opt/signoff/sdc.tcl $(TOOLS_DIR)/synth.tcl $(LANE_DIR)/design.mk $(TOOLS_DIR)/flow.mk,$(SETTINGS) $(RESETS) $(SYNTH_EFFORT) $(call orfs_value,SLOW_LIB_FILES))

$(BUILD)/synth/1_synth.odb: $(BUILD)/synth/key
	rm -rf $(@D)/reports $(@D)/logs
	$(call synthesize,$(@D))
	$(call import_netlist,$(@D))

# floorplan: size, scan swap, macros, taps, grid, pins
FLOORPLAN_HOOKS := $(LANE_DIR)/size.tcl $(COMMON)/scan_swap.tcl $(LANE_DIR)/macros.tcl $(LANE_DIR)/pdn.tcl $(LANE_DIR)/pins.tcl

$(BUILD)/floorplan/key: $(BUILD)/synth/1_synth.odb FORCE
	$(call key,$@,$(BUILD)/synth/$(TOP).v $(LANE_SDC_FILES) $(FLOORPLAN_HOOKS) $(FLOW_FILES),$(SETTINGS))

$(BUILD)/floorplan/2_floorplan.odb: $(BUILD)/floorplan/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc
	ln -sf $(BUILD)/synth/1_synth.odb $(BUILD)/synth/1_synth.sdc $(@D)/
	$(call layout_stages,$(@D),do-floorplan)

# placement: a first global placement and scan stitching, then the flow's
# placement, repair and legalization
$(BUILD)/place/key: $(BUILD)/floorplan/2_floorplan.odb FORCE
	$(call key,$@,$(BUILD)/floorplan/key $(COMMON)/scan_stitch.tcl $(LANE_SDC_FILES) $(FLOW_FILES),$(SETTINGS))

$(BUILD)/place/3_place.odb: $(BUILD)/place/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc $(@D)/*.def
	ln -sf $(BUILD)/floorplan/2_floorplan.odb $(BUILD)/floorplan/2_floorplan.sdc $(@D)/
	$(call layout_stages,$(@D),do-place)

# the placed DEF and the timing report at both corners
$(BUILD)/place/report.key: $(BUILD)/place/3_place.odb FORCE
	$(call key,$@,$(BUILD)/place/key $(COMMON)/placed.tcl $(LANE_SDC_FILES) /opt/signoff/sdc.tcl,$(SETTINGS))

$(BUILD)/place/timing.rpt: $(BUILD)/place/report.key
	$(call layout_script,$(@D),$(COMMON)/placed.tcl,placed)

# floorplan and scan targets on the placed lane
$(BUILD)/place/check.log: $(BUILD)/place/timing.rpt $(PROJECT_DIR)/scripts/check_floorplan.tcl $(DESIGN_CONFIG)
	CHECK_DEF=$(BUILD)/place/3_place.def CHECK_CONFIG=$(DESIGN_CONFIG) \
	CHECK_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	  openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/check_floorplan.tcl > $@.tmp 2>&1 || \
	  { grep -v '^\[INFO' $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -v '^\[INFO' $@
