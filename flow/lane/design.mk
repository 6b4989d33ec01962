# design facts shared by the lane's make targets and its flow configuration
LANE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(LANE_DIR)/../..)

LANE_TOP := match_lane

# packages first, then the shared wrappers and the lane's own units
LANE_RTL := $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*_pkg.sv)) \
            $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*_pkg.sv)) \
            $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
            $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv)))

LANE_SDC := $(PROJECT_DIR)/constraints/lane_func.sdc
LANE_SDC_FILES := $(LANE_SDC) $(PROJECT_DIR)/constraints/lane.sdc

LANE_MACRO := fakeram7_64x256

# the platform's own list bars the smallest cells (x1p, xp) for routability,
# and scan flops and clock gates, which only the scan swap and the RTL's
# clock_gate place. DFFHQx4 and the falling-edge flops have no scan twin,
# and the design has no latch.
LANE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
