# make targets: the specification's targets that sign-off does not measure, on the
# final layout of the level, each figure against its limit; -k runs every report past a miss.
# Included by a level's Makefile after tools/flow.mk. Reports go to TARGETS_DIR;
# TARGETS_FROM is the build folder read, so that another run's layout can be measured.

include $(PROJECT_DIR)/tools/targets.mk

TARGETS_FROM ?= $(BUILD)
TARGETS_DIR ?= $(TARGETS_FROM)/targets
SIGNOFF_OUT ?= $(PROJECT_DIR)/build/signoff
TARGETS_FINAL := $(TARGETS_FROM)/final
TARGETS_LEFS = $(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)
TARGETS_SUMMARY := grep -E '^(PASS|FAIL)|^  (inside|level|blocks|from|to) |budget|passed|failed|flat'

# the typical corner's supply, at which sign-off computes the static drop
TARGETS_RAILS := VDD=0.7 VSS=0

.PHONY: targets

# $(call targets_check,script,variables): a check of scripts/ in openroad
define targets_check
@mkdir -p $(@D)
$(2) openroad -exit -no_init -no_splash $(PROJECT_DIR)/scripts/$(1) > $@.tmp 2>&1 || \
  { grep -v '^\[INFO' $@.tmp; mv $@.tmp $@.failed; exit 1; }
grep -v '^\[INFO' $@.tmp > $@
rm $@.tmp
cat $@
endef

ifeq ($(TOP),$(ENGINE_TOP))

# engine: the floorplan check, thresholds and drop of the top, then flat timing and the
# flat clock with every lane copy read from the lane's own final netlist and parasitics
include $(PROJECT_DIR)/flow/lane/design.mk

TARGETS_NAME := engine
TARGETS_MACROS := $(LANE_TOP) $(ENGINE_MACROS)
LANE_FROM ?= $(PROJECT_DIR)/build/lane
FLAT_LANES := u_lane0 u_lane1 u_lane2 u_lane3
FLAT_MODES := func shift mbist
FLAT_CORNERS := slow fast
FLAT_CLOCK_CORNERS := slow typical fast
FLAT_REPORTS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(TARGETS_DIR)/flat_$(mode)_$(corner).log))
FLAT_CLOCK_REPORTS := $(foreach corner,$(FLAT_CLOCK_CORNERS),$(TARGETS_DIR)/clock_$(corner).log)

targets: $(TARGETS_DIR)/vt.log $(TARGETS_DIR)/floorplan.log $(FLAT_REPORTS) $(FLAT_CLOCK_REPORTS) $(TARGETS_DIR)/ir.log
flat: $(FLAT_REPORTS) $(FLAT_CLOCK_REPORTS)
.PHONY: flat

# netlists and parasitics: the flows' final outputs, or with TARGETS_SOURCE=signoff
# those of sign-off's last whole runs of both levels, a file for each corner
TARGETS_SOURCE ?= flow
SIGNOFF_CORNER.slow ?= SS
SIGNOFF_CORNER.typical ?= TT
SIGNOFF_CORNER.fast ?= FF
ifeq ($(TARGETS_SOURCE),signoff)
flat_top_netlist := $(SIGNOFF_OUT)/engine/layout/final.v
flat_lane_netlist := $(SIGNOFF_OUT)/lane/layout/final.v
flat_top_spef = $(SIGNOFF_OUT)/engine/parasitics/$(SIGNOFF_CORNER.$(1)).spef
flat_lane_spef = $(SIGNOFF_OUT)/lane/parasitics/$(SIGNOFF_CORNER.$(1)).spef
else
flat_top_netlist := $(TARGETS_FINAL)/6_final.v
flat_lane_netlist := $(LANE_FROM)/final/6_final.v
flat_top_spef = $(TARGETS_FINAL)/6_final.spef
flat_lane_spef = $(LANE_FROM)/final/6_final.spef
endif

# Liberty of each corner: cells and every macro, the lanes' own views left out
FLAT_LIBS.slow = $(call orfs_value,WC_NLDM_LIB_FILES)
FLAT_LIBS.fast = $(call orfs_value,BC_NLDM_LIB_FILES)
FLAT_LIBS.typical = $(call orfs_value,TC_NLDM_LIB_FILES)
FLAT_MACRO_LIBS = $(foreach macro,$(ENGINE_MACROS) $(LANE_MACRO),$(call orfs_value,LIB_DIR)/$(macro).lib)

# $(call flat_variables,corner,constraints,mode)
flat_variables = FLAT_LIBS="$(FLAT_LIBS.$(1)) $(FLAT_MACRO_LIBS)" FLAT_BLOCK_NETLISTS=$(flat_lane_netlist) \
  FLAT_NETLIST=$(flat_top_netlist) FLAT_TOP=$(TOP) FLAT_SPEF=$(call flat_top_spef,$(1)) \
  FLAT_BLOCK_SPEFS="$(foreach lane,$(FLAT_LANES),$(lane) $(call flat_lane_spef,$(1)))" \
  FLAT_SDC=$(2) FLAT_MODE=$(3) FLAT_CORNER=$(1)
FLAT_SCRIPTS := $(PROJECT_DIR)/scripts/flat_design.tcl $(PROJECT_DIR)/scripts/flat_timing.tcl

# setup and hold at SS and hold at FF, one mode and corner a session
define flat_rule
$(TARGETS_DIR)/flat_$(1)_$(2).log: $(flat_top_netlist) $(flat_lane_netlist) $(call flat_top_spef,$(2)) $(call flat_lane_spef,$(2)) \
    $(PROJECT_DIR)/constraints/engine_$(1).sdc $(ENGINE_SDC_FILES) $(FLAT_SCRIPTS)
	$$(call timer_script,$(PROJECT_DIR)/scripts/flat_timing.tcl,$$@,$$(call flat_variables,$(2),$(PROJECT_DIR)/constraints/engine_$(1).sdc,$(1)) FLAT_CHECKS="$(if $(filter slow,$(2)),setup hold,hold)",$(TARGETS_SUMMARY))
endef
$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(eval $(call flat_rule,$(mode),$(corner)))))

# insertion delay and skew, flat, at every corner in the functional mode
define clock_rule
$(TARGETS_DIR)/clock_$(1).log: $(flat_top_netlist) $(flat_lane_netlist) $(call flat_top_spef,$(1)) $(call flat_lane_spef,$(1)) \
    $(ENGINE_SDC_FILES) $(PROJECT_DIR)/scripts/flat_design.tcl $(PROJECT_DIR)/scripts/clock_report.tcl
	$$(call timer_script,$(PROJECT_DIR)/scripts/clock_report.tcl,$$@,$$(call flat_variables,$(1),$(ENGINE_SDC),func),$(TARGETS_SUMMARY))
endef
$(foreach corner,$(FLAT_CLOCK_CORNERS),$(eval $(call clock_rule,$(corner))))

# the floorplan check on the final layout: aspect, lanes, channels, strips, pins, layers
$(TARGETS_DIR)/floorplan.log: $(TARGETS_FINAL)/6_final.def $(PROJECT_DIR)/scripts/check_engine_floorplan.tcl $(DESIGN_CONFIG)
	$(call targets_check,check_engine_floorplan.tcl,ENGINE_CHECK_DESIGN=$< \
	  ENGINE_CHECK_MAX_LAYER=$(call orfs_value,MAX_ROUTING_LAYER) ENGINE_CHECK_LEFS="$(TARGETS_LEFS)")

else ifeq ($(TOP),$(LANE_TOP))

# lane: thresholds, utilization, aspect and pins, drop
TARGETS_NAME := lane
TARGETS_MACROS := $(LANE_MACRO)

targets: $(TARGETS_DIR)/vt.log $(TARGETS_DIR)/floorplan.log $(TARGETS_DIR)/ir.log

# the floorplan check on the final layout: utilization, aspect, macros, pins, chains
$(TARGETS_DIR)/floorplan.log: $(TARGETS_FINAL)/6_final.def $(PROJECT_DIR)/scripts/check_floorplan.tcl $(DESIGN_CONFIG)
	$(call targets_check,check_floorplan.tcl,CHECK_DEF=$< CHECK_CONFIG=$(DESIGN_CONFIG) CHECK_LEFS="$(TARGETS_LEFS)")

else
$(error flow/common/targets.mk knows no level $(TOP))
endif

# SLVT share of the level's own cells
$(TARGETS_DIR)/vt.log: $(TARGETS_FINAL)/6_final.def $(PROJECT_DIR)/scripts/vt_share.py
	@mkdir -p $(@D)
	python3 $(PROJECT_DIR)/scripts/vt_share.py $< --level $(TOP) $(addprefix --macro ,$(TARGETS_MACROS)) > $@.tmp || \
	  { cat $@.tmp; mv $@.tmp $@.failed; exit 1; }
	mv $@.tmp $@
	cat $@

# pictures of the static drop of each rail, from sign-off's last whole run
$(TARGETS_DIR)/ir.log: $(SIGNOFF_OUT)/$(TARGETS_NAME)/ir $(TARGETS_FINAL)/6_final.def $(PROJECT_DIR)/scripts/ir_map.py
	@mkdir -p $(@D)
	python3 $(PROJECT_DIR)/scripts/ir_map.py $< --def $(TARGETS_FINAL)/6_final.def $(addprefix --rail ,$(TARGETS_RAILS)) \
	  -o $(@D) > $@.tmp || { cat $@.tmp; mv $@.tmp $@.failed; exit 1; }
	mv $@.tmp $@
	cat $@
