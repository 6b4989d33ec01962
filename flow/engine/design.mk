# design facts shared by the engine's make targets and its flow configuration
ENGINE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(ENGINE_DIR)/../..)

ENGINE_TOP := match_engine

# packages first, then the shared wrappers and the top's own units; the lanes
# are hardened and stay boxes, read here only for their ports
ENGINE_RTL := $(sort $(wildcard $(PROJECT_DIR)/rtl/common/*_pkg.sv)) \
              $(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*_pkg.sv)) \
              $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/common/*.sv))) \
              $(filter-out %_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/lane/*.sv))) \
              $(sort $(wildcard $(PROJECT_DIR)/rtl/engine/*.sv))
ENGINE_BLOCKS := match_lane

ENGINE_SDC := $(PROJECT_DIR)/constraints/engine_func.sdc
ENGINE_SDC_FILES := $(ENGINE_SDC) $(PROJECT_DIR)/constraints/engine.sdc

ENGINE_MACROS := fakeram_256x128 fakeregfile_64x64

# the lane's abstract and timing views, from its own flow
LANE_VIEWS ?= $(PROJECT_DIR)/build/lane/views
LANE_LEF ?= $(LANE_VIEWS)/match_lane.lef
LANE_LIB_SLOW ?= $(LANE_VIEWS)/match_lane_slow.lib
LANE_LIB_FAST ?= $(LANE_VIEWS)/match_lane_fast.lib
LANE_CLOCK_LATENCY ?= $(LANE_VIEWS)/match_lane_clock_latency_ps

# as the lane's: the platform's bar on the smallest cells, scan flops and clock
# gates placed only by the scan swap and the RTL, flops without a scan twin
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
