# handoff of one level to integration: make -f tools/handoff.mk LEVEL=lane, then
# LEVEL=engine. It reads the level's final folder and writes only into HANDOFF
# and its scratch folder; the engine takes the lane's handed-off views.

LEVEL ?= lane
THREADS ?= 4

.PHONY: handoff views parasitics activity readback readback-cases activity-cases
handoff:

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF ?= $(PROJECT_DIR)/build/handoff
SCRATCH ?= $(PROJECT_DIR)/build/h_handoff
COMMON := $(PROJECT_DIR)/flow/common
LANE_VIEWS := $(HANDOFF)/lane
export LANE_VIEWS

include $(PROJECT_DIR)/flow/lane/design.mk
include $(PROJECT_DIR)/flow/engine/design.mk
include $(PROJECT_DIR)/flow/common/stages.mk

ifeq ($(LEVEL),lane)
DESIGN_CONFIG := $(LANE_DIR)/config.mk
TOP := $(LANE_TOP)
SDC := $(LANE_SDC)
DONT_USE := $(LANE_DONT_USE)
FINAL := $(PROJECT_DIR)/build/lane/final
SDC_BASE := $(PROJECT_DIR)/constraints/lane.sdc
else ifeq ($(LEVEL),engine)
DESIGN_CONFIG := $(ENGINE_DIR)/config.mk
TOP := $(ENGINE_TOP)
SDC := $(ENGINE_SDC)
DONT_USE := $(ENGINE_DONT_USE)
FINAL := $(PROJECT_DIR)/build/engine_flow/final
SDC_BASE := $(PROJECT_DIR)/constraints/engine.sdc
else
$(error tools/handoff.mk knows no level $(LEVEL))
endif

include $(PROJECT_DIR)/tools/flow.mk
include $(COMMON)/views.mk

OUT := $(HANDOFF)/$(LEVEL)
WORK := $(SCRATCH)/$(LEVEL)
MODES := func shift mbist
SDC_MODES := $(foreach mode,$(MODES),$(PROJECT_DIR)/constraints/$(LEVEL)_$(mode).sdc)

SPEFS := $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(TOP)_$(corner).spef)
LIBS := $(foreach corner,$(VIEW_CORNERS),$(OUT)/$(TOP)_$(corner).lib)
PRODUCTS := $(OUT)/$(TOP).gds $(OUT)/$(TOP).v $(OUT)/$(TOP).lef $(LIBS) $(SPEFS) \
  $(addprefix $(OUT)/sdc/,$(notdir $(SDC_MODES) $(SDC_BASE))) $(OUT)/$(TOP)_virus.saif

handoff: $(PRODUCTS) $(OUT)/activity.rpt
views: $(OUT)/$(TOP).lef $(LIBS)
parasitics: $(SPEFS)
activity: $(OUT)/$(TOP)_virus.saif $(OUT)/activity.rpt

# the routed level is only read, so its final folder must stand complete
$(FINAL)/%:
	@echo "handoff: $@ is missing; build the $(LEVEL) first"; exit 1

# layout, netlist and the constraints of each mode, as sign-off reads them
$(OUT)/$(TOP).gds: $(FINAL)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(OUT)/$(TOP).v: $(FINAL)/6_final.v
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(OUT)/sdc/%.sdc: $(PROJECT_DIR)/constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# parasitics, one session a corner
define extract_rule
$(OUT)/$(TOP)_$(1).spef: $(FINAL)/6_final.odb $(COMMON)/extract.tcl
	@mkdir -p $$(@D) $(WORK)/extract
	$$(call layout_script,$(WORK)/extract,$(COMMON)/extract.tcl,extract_$(1),EXTRACT_DB=$(FINAL)/6_final.odb \
	  EXTRACT_CORNER=$(1) EXTRACT_SPEF=$$@) || { tail -20 $(WORK)/extract/logs/extract_$(1).log; exit 1; }
	test -s $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call extract_rule,$(corner))))

# abstract and timing views, from the handed-off parasitics of each corner. The
# engine reads the lane's views of the same corner, and its own flow names no
# typical Liberty, so that list is given here.
ifeq ($(LEVEL),engine)
VIEW_INPUTS := $(LANE_LEF) $(foreach corner,$(VIEW_CORNERS),$(LANE_VIEWS)/$(LANE_TOP)_$(corner).lib)
VIEW_VARIABLES = TYPICAL_LIB_FILES="$(call orfs_value,TC_NLDM_LIB_FILES) \
  $(foreach macro,$(ENGINE_MACROS),$(call orfs_value,LIB_DIR)/$(macro).lib) $(LANE_VIEWS)/$(LANE_TOP)_typical.lib"

$(LANE_VIEWS)/%:
	@echo "handoff: $@ is missing; hand off the lane first"; exit 1
endif

$(WORK)/views/$(TOP).lef: $(FINAL)/6_final.odb $(SPEFS) $(COMMON)/views.tcl $(COMMON)/views.mk $(SDC) $(SDC_BASE) $(VIEW_INPUTS)
	$(call write_views,$(@D),$(FINAL)/6_final.odb,$(OUT)/$(TOP)_CORNER.spef,$(SDC),$(SDC_BASE),$(VIEW_VARIABLES))

$(OUT)/$(TOP).lef $(LIBS): $(WORK)/views/$(TOP).lef
	cp $(<D)/$(notdir $@) $@.tmp && mv $@.tmp $@

# power-virus activity from the bench's virus run on the final netlists, the lanes as
# their own netlist: a whole run gives the window's edges, and a second run writes the
# activity of the level's instance over exactly that window. The lane's activity is
# that of u_lane0 in the engine's run. Both runs read one copy of the bench and models.
SIM_DIR := $(SCRATCH)/sim
SIM_THREADS ?= $(THREADS)
include $(COMMON)/test.mk

VIRUS := $(SCRATCH)/virus
VIRUS_NETLISTS := $(PROJECT_DIR)/build/lane/final/6_final.v $(PROJECT_DIR)/build/engine_flow/final/6_final.v
VIRUS_BENCH := $(PROJECT_DIR)/rtl/common/tme_pkg.sv $(addprefix $(PROJECT_DIR)/tb/,tme_ref_model.sv tme_sense_if.sv tme_bench.sv tme_tb.sv)
VIRUS_MODELS := $(sort $(wildcard $(PROJECT_DIR)/rtl/models/*.sv))
VIRUS_PERIOD_NS := 1.111
VIRUS_SCOPE.lane := tme_tb.dut.u_lane0
VIRUS_SCOPE.engine := tme_tb.dut

# the bench notes each case's start and end in ns to the ps
VIRUS_EDGE = awk '$$2 == "ns" && $$3 == "[virus" && $$4 == "window]" && $$5 == "$(1)" { printf "%d", $$1 * 1000 + 0.5 }' $(VIRUS)/window.log

$(VIRUS)/window.log: $(SIM_CELLS)/cells.f $(VIRUS_NETLISTS) $(VIRUS_BENCH) $(VIRUS_MODELS)
	rm -rf $(@D)
	mkdir -p $(@D)/sources
	cp $(VIRUS_MODELS) $(VIRUS_BENCH) $(@D)/sources/
	{ cat $(SIM_CELLS)/cells.f; printf '$(@D)/sources/%s\n' $(notdir $(VIRUS_MODELS)); printf '%s\n' $(VIRUS_NETLISTS); \
	  printf '$(@D)/sources/%s\n' $(notdir $(VIRUS_BENCH)); } > $(@D)/files.f
	printf '%s\n' --timescale 1ns/1ps +test=virus +period_ns=$(VIRUS_PERIOD_NS) > $(@D)/run.f
	$(call netlist_sim,$(@D),run.f -f files.f,tme_tb,window.log.tmp) || { tail -20 $@.tmp; exit 1; }
	grep -q '^BENCH PASS' $@.tmp
	! grep -q '^BENCH FAIL\|^ERROR' $@.tmp
	grep '\[virus window\]\|^FIGURE virus_window_' $@.tmp
	mv $@.tmp $@

# activity of the cells' pins: the simulator writes the nets of each module and the
# ports of the macros' models, but nothing inside a cell, and OpenROAD's read_saif
# annotates a pin only from an entry under its own instance. Each pin of a cell or macro
# of the handed-off netlists is therefore written with the activity of its net.
ACTIVITY_SCOPE := $(subst .,/,$(VIRUS_SCOPE.$(LEVEL)))
ACTIVITY_CELLS = $(call orfs_value,TC_NLDM_LIB_FILES)
ACTIVITY_MACROS.lane := $(LANE_MACRO)
ACTIVITY_MACROS.engine := $(ENGINE_MACROS) $(LANE_MACRO)
ACTIVITY_BLOCKS.engine := $(LANE_VIEWS)/$(LANE_TOP).v
ACTIVITY_LIBS = $(ACTIVITY_CELLS) $(foreach macro,$(ACTIVITY_MACROS.$(LEVEL)),$(call orfs_value,LIB_DIR)/$(macro).lib)
ACTIVITY_NETLISTS = $(ACTIVITY_BLOCKS.$(LEVEL)) $(OUT)/$(TOP).v
ACTIVITY_PINS := $(PROJECT_DIR)/tools/activity_pins.tcl
ACTIVITY_READBACK := $(PROJECT_DIR)/tools/activity_readback.tcl

# $(call map_activity,saif,nets saif,scope,netlists,top), its log in SAIF.log
define map_activity
( rm -f $(1) $(1).log; ACTIVITY_OUT=$(1) ACTIVITY_SAIF=$(2) ACTIVITY_SCOPE=$(3) ACTIVITY_NETLISTS="$(4)" \
  ACTIVITY_TOP=$(5) ACTIVITY_LIBS="$(ACTIVITY_LIBS)" sta -no_init -no_splash -exit $(ACTIVITY_PINS) > $(1).log 2>&1 )
endef

# the activity run ends at the window's last edge, where the simulator stops with exit 1;
# it must have reached that edge with no fault, and the activity must span the window
$(OUT)/$(TOP)_virus.saif: $(VIRUS)/window.log $(ACTIVITY_NETLISTS) $(ACTIVITY_PINS)
	@mkdir -p $(@D)
	rm -f $@ $(VIRUS)/$(LEVEL).* $(VIRUS)/$(TOP)_virus.saif
	set -e; \
	start=$$($(call VIRUS_EDGE,start)); \
	end=$$($(call VIRUS_EDGE,window:)); \
	test -n "$$start" -a -n "$$end"; \
	command="$(SIMULATOR) sim -f run.f -f files.f --top tme_tb -nospecify --threads $(SIM_THREADS) \
	  --activity $(TOP)_virus.saif --activity-scope $(VIRUS_SCOPE.$(LEVEL)) --activity-from $$start -timeout $$end"; \
	printf 'cd %s\n%s\n' $(VIRUS) "$$command" > $(VIRUS)/$(LEVEL).cmd; \
	status=0; ( cd $(VIRUS) && $$command > $(LEVEL).log 2>&1 ) || status=$$?; \
	test $$status -le 1 || { tail -20 $(VIRUS)/$(LEVEL).log; exit 1; }; \
	! grep -q '^BENCH FAIL\|^ERROR\|error' $(VIRUS)/$(LEVEL).log; \
	grep -q "^$$(grep '^FIGURE virus_window_end_ns' $<)$$" $(VIRUS)/$(LEVEL).log; \
	grep -q "^(DURATION $$((end - start)))$$" $(VIRUS)/$(TOP)_virus.saif; \
	echo "activity of $(VIRUS_SCOPE.$(LEVEL)) from $$start to $$end ps"
	$(call map_activity,$(VIRUS)/$(LEVEL)_pins.saif,$(VIRUS)/$(TOP)_virus.saif,$(ACTIVITY_SCOPE),$(ACTIVITY_NETLISTS),$(TOP)) || \
	  { tail -20 $(VIRUS)/$(LEVEL)_pins.saif.log; exit 1; }
	grep '^activity pins: ' $(VIRUS)/$(LEVEL)_pins.saif.log
	cp $(VIRUS)/$(LEVEL).cmd $(@D)/$(TOP)_virus.cmd
	cat $(VIRUS)/run.f $(VIRUS)/files.f > $(@D)/$(TOP)_virus.f
	mv $(VIRUS)/$(LEVEL)_pins.saif $@

# read-back of the activity: OpenSTA reads the handed-off netlists with the typical cells
# and the file under the scope of the level's instance in the bench. At least
# ACTIVITY_MIN_SHARE percent of the signal pins of the cells and macros, and of the nets
# that they drive, must be annotated from the file, among the level's own cells and in
# each block instance.
ACTIVITY_MIN_SHARE := 90

# $(call read_activity,report,saif,scope,netlists,top), its log in REPORT.log and the
# pins annotated and not in REPORT.pins
define read_activity
( rm -f $(1) $(1).log $(1).pins; ACTIVITY_REPORT=$(1) ACTIVITY_SAIF=$(2) ACTIVITY_SCOPE=$(3) ACTIVITY_NETLISTS="$(4)" \
  ACTIVITY_TOP=$(5) ACTIVITY_LIBS="$(ACTIVITY_LIBS)" ACTIVITY_MIN_SHARE=$(ACTIVITY_MIN_SHARE) \
  sta -no_init -no_splash -exit $(ACTIVITY_READBACK) > $(1).log 2>&1 )
endef

$(OUT)/activity.rpt: $(OUT)/$(TOP)_virus.saif $(ACTIVITY_NETLISTS) $(ACTIVITY_READBACK)
	@mkdir -p $(WORK)/activity
	$(call read_activity,$(WORK)/activity/activity.rpt,$<,$(ACTIVITY_SCOPE),$(ACTIVITY_NETLISTS),$(TOP)) || \
	  { cat $(WORK)/activity/activity.rpt; tail -5 $(WORK)/activity/activity.rpt.log; exit 1; }
	grep -q '^pass total: ' $(WORK)/activity/activity.rpt
	! grep -q '^FAIL' $(WORK)/activity/activity.rpt
	cp $(WORK)/activity/activity.rpt $@
	cat $@

# read-back of the engine's views: the port timing of its views under a wrapper against
# its flat timing, from the handed-off netlists and parasitics, at the slow and fast
# corners in the functional mode
ifeq ($(LEVEL),engine)
include $(PROJECT_DIR)/tools/targets.mk

READBACK := $(WORK)/readback
READBACK_CORNERS := slow fast
READBACK_LIMIT := 2
READBACK_LANES := u_lane0 u_lane1 u_lane2 u_lane3
READBACK_SCRIPTS := $(PROJECT_DIR)/scripts/port_timing.tcl $(PROJECT_DIR)/scripts/flat_design.tcl
READBACK_CELLS.slow = $(call orfs_value,WC_NLDM_LIB_FILES)
READBACK_CELLS.fast = $(call orfs_value,BC_NLDM_LIB_FILES)
READBACK_MACROS = $(foreach macro,$(ENGINE_MACROS) $(LANE_MACRO),$(call orfs_value,LIB_DIR)/$(macro).lib)
READBACK_TABLES := $(foreach corner,$(READBACK_CORNERS),$(READBACK)/flat_$(corner).tsv $(READBACK)/views_$(corner).tsv)

handoff: $(OUT)/readback.rpt
readback: $(OUT)/readback.rpt

define readback_rule
$(READBACK)/flat_$(1).tsv: $(OUT)/$(TOP).v $(LANE_VIEWS)/$(LANE_TOP).v $(OUT)/$(TOP)_$(1).spef \
    $(LANE_VIEWS)/$(LANE_TOP)_$(1).spef $(ENGINE_SDC_FILES) $(READBACK_SCRIPTS)
	$$(call timer_script,$(PROJECT_DIR)/scripts/port_timing.tcl,$(READBACK)/flat_$(1).log,PORT_SOURCE=flat PORT_TABLE=$$@ \
	  PORT_CORNER=$(1) FLAT_LIBS="$$(READBACK_CELLS.$(1)) $$(READBACK_MACROS)" \
	  FLAT_BLOCK_NETLISTS=$(LANE_VIEWS)/$(LANE_TOP).v FLAT_NETLIST=$(OUT)/$(TOP).v FLAT_TOP=$(TOP) \
	  FLAT_SPEF=$(OUT)/$(TOP)_$(1).spef FLAT_BLOCK_SPEFS="$(foreach lane,$(READBACK_LANES),$(lane) $(LANE_VIEWS)/$(LANE_TOP)_$(1).spef)" \
	  FLAT_SDC=$(SDC) FLAT_MODE=func FLAT_CORNER=$(1),grep '^port timing\|^FAIL')

$(READBACK)/views_$(1).tsv: $(OUT)/$(TOP)_$(1).lib $(ENGINE_SDC_FILES) $(READBACK_SCRIPTS)
	$$(call timer_script,$(PROJECT_DIR)/scripts/port_timing.tcl,$(READBACK)/views_$(1).log,PORT_SOURCE=views PORT_TABLE=$$@ \
	  PORT_CORNER=$(1) PORT_MODE=func PORT_TOP=$(TOP) PORT_SDC=$(SDC) \
	  PORT_LIBS="$$(READBACK_CELLS.$(1)) $(OUT)/$(TOP)_$(1).lib",grep '^port timing\|^FAIL')
endef
$(foreach corner,$(READBACK_CORNERS),$(eval $(call readback_rule,$(corner))))

# the comparison, which must also tell the corners apart: the fast views against the
# slow flat timing fail it
$(OUT)/readback.rpt: $(READBACK_TABLES) $(PROJECT_DIR)/scripts/port_compare.py
	python3 $(PROJECT_DIR)/scripts/port_compare.py --limit $(READBACK_LIMIT) \
	  $(foreach corner,$(READBACK_CORNERS),$(corner):$(READBACK)/flat_$(corner).tsv:$(READBACK)/views_$(corner).tsv) > $@.tmp || \
	  { cat $@.tmp; mv $@.tmp $@.failed; exit 1; }
	! python3 $(PROJECT_DIR)/scripts/port_compare.py --limit $(READBACK_LIMIT) \
	  crossed:$(READBACK)/flat_slow.tsv:$(READBACK)/views_fast.tsv > $(READBACK)/crossed.rpt
	grep -c '^FAIL' $(READBACK)/crossed.rpt | sed 's/$$/ faults with the fast views against slow flat timing, as expected/' >> $@.tmp
	mv $@.tmp $@
	cat $@
endif

# the comparison on the tables of tests/cases, each with its expected verdict
readback-cases:
	@mkdir -p $(SCRATCH)/cases
	python3 $(PROJECT_DIR)/scripts/port_compare.py near:$(CASES)/readback_flat.tsv:$(CASES)/readback_views_near.tsv \
	  > $(SCRATCH)/cases/readback_near.log || { cat $(SCRATCH)/cases/readback_near.log; exit 1; }
	! python3 $(PROJECT_DIR)/scripts/port_compare.py off:$(CASES)/readback_flat.tsv:$(CASES)/readback_views_off.tsv \
	  > $(SCRATCH)/cases/readback_off.log
	grep '^FAIL' $(SCRATCH)/cases/readback_off.log
	grep -q '^FAIL off cpl_ready setup: .* = 2.10%$$' $(SCRATCH)/cases/readback_off.log
	grep -q '^FAIL off hdr_data\[3\] hold: flat 350.0, views untimed$$' $(SCRATCH)/cases/readback_off.log
	test $$(grep -c '^FAIL' $(SCRATCH)/cases/readback_off.log) -eq 2
	@echo "read-back cases: 1 passed and 1 failed where expected"

# the activity on a small netlist of tests/cases with a block: the file of its bench run
# passes once its pins are written, and fails as the simulator writes it (nets alone),
# with the names escaped as the simulator escapes them, and under another scope
ACTIVITY_CASE := $(SCRATCH)/cases/activity
ACTIVITY_CASE_SCOPE := activity_case_tb/dut

# $(call activity_case,name,saif): read-back of one file against the case's netlist
activity_case = $(call read_activity,$(ACTIVITY_CASE)/$(1).rpt,$(2),$(ACTIVITY_CASE_SCOPE),$(CASES)/activity_case.v,activity_case)

activity-cases: $(SIM_CELLS)/cells.f
	rm -rf $(ACTIVITY_CASE)
	mkdir -p $(ACTIVITY_CASE)
	{ cat $<; printf '%s\n' $(CASES)/activity_case.v $(CASES)/activity_case_tb.sv; } > $(ACTIVITY_CASE)/files.f
	$(call netlist_sim,$(ACTIVITY_CASE),files.f --timescale 1ns/1ps --activity nets.saif \
	  --activity-scope $(subst /,.,$(ACTIVITY_CASE_SCOPE)),activity_case_tb,sim.log) || { tail -20 $(ACTIVITY_CASE)/sim.log; exit 1; }
	$(call map_activity,$(ACTIVITY_CASE)/pins.saif,$(ACTIVITY_CASE)/nets.saif,$(ACTIVITY_CASE_SCOPE),$(CASES)/activity_case.v,activity_case) || \
	  { cat $(ACTIVITY_CASE)/pins.saif.log; exit 1; }
	grep -q '^activity pins: 17 written, 0 unconnected, 0 without a net in the file$$' $(ACTIVITY_CASE)/pins.saif.log
	$(call activity_case,pins,$(ACTIVITY_CASE)/pins.saif) || { cat $(ACTIVITY_CASE)/pins.rpt $(ACTIVITY_CASE)/pins.rpt.log; exit 1; }
	grep -q '^pass total: pins 17 of 17 (100.00%), driven nets 7 of 7 (100.00%)$$' $(ACTIVITY_CASE)/pins.rpt
	! $(call activity_case,nets,$(ACTIVITY_CASE)/nets.saif)
	grep '^FAIL' $(ACTIVITY_CASE)/nets.rpt
	grep -q '^FAIL total: pins 0 of 17 (0.00%), driven nets 0 of 7 (0.00%)$$' $(ACTIVITY_CASE)/nets.rpt
	! $(call activity_case,escaped,$(CASES)/activity_case_escaped.saif)
	grep '^FAIL' $(ACTIVITY_CASE)/escaped.rpt
	grep -q '^FAIL activity_case: pins 5 of 10 ' $(ACTIVITY_CASE)/escaped.rpt
	grep -q '^FAIL u_block: pins 4 of 7 ' $(ACTIVITY_CASE)/escaped.rpt
	! $(call activity_case,scope,$(CASES)/activity_case_scope.saif)
	grep '^FAIL' $(ACTIVITY_CASE)/scope.rpt
	grep -q '^FAIL total: pins 0 of 17 (0.00%), driven nets 0 of 7 (0.00%)$$' $(ACTIVITY_CASE)/scope.rpt
	@echo "activity cases: 1 passed and 3 failed where expected"
