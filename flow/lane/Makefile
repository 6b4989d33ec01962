# make synth, floorplan, place, check, cts, grt, route, final, views (or all)
# builds the lane in build/lane; equiv and early check the placed lane
# make scan-enable, scan-shift, four-state: netlist tests (flow/common/test.mk)
# make units: cells of each unit at synthesis, in build/lane/units; with
# ENTRIES_PER_BUCKET=2 the same at two entries a bucket, in build/lane/units_2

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

# the bucket size reaches the units count alone, since every layout stage and
# the sign-off read the lane at the RTL's default
ifneq ($(ENTRIES_PER_BUCKET),)
ifneq ($(filter-out units,$(or $(MAKECMDGOALS),all)),)
$(error ENTRIES_PER_BUCKET is taken by the units target alone)
endif
UNITS_DIR := $(BUILD)/units_$(ENTRIES_PER_BUCKET)
UNITS_PARAMETERS := ENTRIES_PER_BUCKET=$(ENTRIES_PER_BUCKET)
endif

include $(PROJECT_DIR)/tools/flow.mk
include $(PROJECT_DIR)/tools/units.mk

COMMON := $(PROJECT_DIR)/flow/common
FLOW_FILES := $(DESIGN_CONFIG) $(LANE_DIR)/design.mk $(TOOLS_DIR)/flow.mk
SETTINGS := $(TOOL_VERSIONS) $(DONT_USE)

.PHONY: all synth floorplan place check cts views equiv early
all: check cts grt route final views
synth: $(BUILD)/synth/1_synth.odb
floorplan: $(BUILD)/floorplan/2_floorplan.odb
place: $(BUILD)/place/timing.rpt
check: $(BUILD)/place/check.log
cts: $(BUILD)/cts/timing.rpt
views: $(BUILD)/views/$(TOP).lef
equiv: $(BUILD)/equiv/equiv.log

# synthesis
$(BUILD)/synth/key: FORCE
	$(call key,$@,$(RTL) $(LANE_SDC_FILES) /opt/signoff/sdc.tcl $(TOOLS_DIR)/synth.tcl $(LANE_DIR)/design.mk $(TOOLS_DIR)/flow.mk,$(SETTINGS) $(RESETS) $(SYNTH_EFFORT) $(call orfs_value,SLOW_LIB_FILES))

# the RTL is synthesized from a copy taken at the start, which the
# equivalence check reads too, so that both see the same sources while the
# RTL is being edited; a change after the copy shows in the key next time
SYNTH_RTL := $(addprefix $(BUILD)/synth/rtl/,$(notdir $(RTL)))
ifneq ($(words $(SYNTH_RTL)),$(words $(sort $(SYNTH_RTL))))
$(error two RTL files share a name: $(RTL))
endif

$(BUILD)/synth/1_synth.odb: $(BUILD)/synth/key
	rm -rf $(@D)/reports $(@D)/logs $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(RTL) $(@D)/rtl/
	$(call synthesize,$(@D),$(SYNTH_RTL))
	$(call import_netlist,$(@D))

# floorplan: size, scan swap, macros, taps, grid, pins
FLOORPLAN_HOOKS := $(LANE_DIR)/size.tcl $(COMMON)/scan_swap.tcl $(LANE_DIR)/macros.tcl $(LANE_DIR)/pdn.tcl $(LANE_DIR)/pins.tcl \
  $(COMMON)/fastroute.tcl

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

REPORT_FILES := $(COMMON)/timing_report.tcl $(LANE_SDC_FILES) /opt/signoff/sdc.tcl

# clock tree, with the macros' clock pins held back, then the constraints
# read again and setup and hold repaired at both corners
CLOCK_HOOKS := $(COMMON)/clock_prepare.tcl $(COMMON)/clock_repair.tcl

$(BUILD)/cts/key: $(BUILD)/place/3_place.odb FORCE
	$(call key,$@,$(BUILD)/place/key $(CLOCK_HOOKS) $(LANE_SDC_FILES) /opt/signoff/sdc.tcl $(FLOW_FILES),$(SETTINGS))

$(BUILD)/cts/4_cts.odb: $(BUILD)/cts/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc
	ln -sf $(BUILD)/place/3_place.odb $(BUILD)/place/3_place.sdc $(@D)/
	$(call layout_stages,$(@D),do-cts)

# in lane-008 one to four horizontal gcell edges at the centre of the north
# walker column stayed one track over the adjusted capacity, with free tracks
# left, under three placements: there the unexpected pair's shared write-data
# nets cross the column at the macro pins' heights
GRT_EDGES_OVER := 2

include $(COMMON)/route.mk

# abstract and timing views
include $(COMMON)/views.mk

$(BUILD)/views/key: $(BUILD)/final/6_final.gds FORCE
	$(call key,$@,$(BUILD)/final/key $(COMMON)/views.tcl $(LANE_SDC_FILES) /opt/signoff/sdc.tcl,$(SETTINGS))

$(BUILD)/views/$(TOP).lef: $(BUILD)/views/key
	$(call write_views,$(@D),$(BUILD)/final/6_final.odb,$(BUILD)/final/6_final.spef,$(LANE_SDC),$(PROJECT_DIR)/constraints/lane.sdc)
	ls -l $(@D)/*.lib $@

# equivalence of the placed, stitched netlist with the RTL
$(BUILD)/equiv/key: $(BUILD)/place/timing.rpt FORCE
	$(call key,$@,$(BUILD)/place/report.key $(BUILD)/synth/key $(TOOLS_DIR)/equiv.sh,$(SETTINGS))

$(BUILD)/equiv/equiv.log: $(BUILD)/equiv/key
	rm -f $@
	EQUIV_DIR=$(@D) EQUIV_TOP=$(TOP) EQUIV_RTL='$(SYNTH_RTL)' EQUIV_NETLIST=$(BUILD)/place/3_place.v \
	  EQUIV_LIBS="$(call orfs_value,SLOW_LIB_FILES)" EQUIV_BOXES=$(LANE_MACRO) \
	  EQUIV_HINTS=$(BUILD)/synth/reports/stages EQUIV_CLOCKS=clk EQUIV_HOLD=scan_en \
	  EQUIV_REMOVED=scan_out EQUIV_THREADS=$(THREADS) $(TOOLS_DIR)/equiv.sh > $@.tmp 2>&1 || \
	  { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@
	tail -5 $@

# sign-off's early checks on the placed DEF
early: $(BUILD)/place/timing.rpt
	cd $(PROJECT_DIR) && signoff run signoff/lane.toml --early $(BUILD)/place/3_place.def --out build/signoff/lane-early

# netlist tests, on the final netlist
SIM_NETLIST ?= $(BUILD)/final/6_final.v
SIM_BLOCKS :=
SIM_MODELS := $(PROJECT_DIR)/rtl/models/$(LANE_MACRO).sv
SIM_CLOCKS := clk=1.111
SIM_RESETS := rst_n=clk
SIM_CONTROLS := *ready *valid bist_done bist_fail

include $(COMMON)/test.mk

# targets that sign-off does not measure, on the final layout
include $(COMMON)/targets.mk
