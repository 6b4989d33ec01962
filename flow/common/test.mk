# netlist tests of a level: scan shift, reset from X, and the scan_en tree.
# The including makefile sets BUILD and TOP, and SIM_NETLIST (the level's
# netlist), SIM_BLOCKS (netlists of its hardened blocks), SIM_MODELS (macro
# models), SIM_CLOCKS and SIM_RESETS (NAME=PERIOD, NAME=CLOCK) and
# SIM_CONTROLS (globs of the control outputs).

include $(PROJECT_DIR)/tools/sim.mk

SIM_DIR ?= $(BUILD)/sim
SCRIPTS := $(PROJECT_DIR)/scripts

# the platform has RVT models only; the other thresholds are copies under
# their own names
SIM_CELLS := $(SIM_DIR)/cells

$(SIM_CELLS)/cells.f:
	rm -rf $(@D)
	mkdir -p $(@D)
	platform=$(call orfs_value,PLATFORM_DIR) && \
	for model in $$platform/verilog/stdcell/asap7sc7p5t_*.v; do \
	  name=$$(basename $$model .v); \
	  cp $$model $(@D)/$$name.v; \
	  for vt in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${name}_$$vt.v; done; \
	done
	ls $(@D)/*.v > $@.tmp
	test -s $@.tmp
	mv $@.tmp $@

# $(call scan_shift,folder,top,netlist,block netlists,models,clocks,resets):
# chains traced from the netlist, then a stream shifted through each of them.
# Each call is one shell command, so that a case can expect it to fail.
define scan_shift
( set -e; rm -rf $(1); mkdir -p $(1); \
  python3 $(SCRIPTS)/scan_trace.py --top $(2) --max-length $(SCAN_MAX_LENGTH) --first-stage "$(SCAN_FIRST_STAGES)" \
    -o $(1)/chains.tsv $(3) $(4) > $(1)/trace.log 2>&1 || { cat $(1)/trace.log; exit 1; }; \
  cat $(1)/trace.log; \
  python3 $(SCRIPTS)/gate_tb.py scan-shift --top $(2) \
    $(foreach clock,$(6),--clock $(firstword $(subst =, ,$(clock)))=$(SIM_SHIFT_PERIOD)) \
    --hold scan_en=1 --hold test_mode=1 $(foreach reset,$(7),--hold $(firstword $(subst =, ,$(reset)))=1) \
    --chains $(1)/chains.tsv -o $(1)/tb.sv $(3); \
  { cat $(SIM_CELLS)/cells.f; printf '%s\n' $(5) $(4) $(3) $(PROJECT_DIR)/tb/scan_shift_check.sv $(1)/tb.sv; } > $(1)/files.f; \
  $(call netlist_sim,$(1),files.f,$(2)_tb,sim.log) || { tail -20 $(1)/sim.log; exit 1; }; \
  grep '^scan shift: [0-9]' $(1)/sim.log; \
  grep -q '^scan shift: passed' $(1)/sim.log )
endef

# $(call four_state,folder,top,netlist,block netlists,models,clocks,resets,controls)
define four_state
( set -e; rm -rf $(1); mkdir -p $(1); \
  python3 $(SCRIPTS)/gate_tb.py four-state --top $(2) $(addprefix --clock ,$(6)) $(addprefix --reset ,$(7)) \
    $(foreach control,$(8),--control '$(control)') -o $(1)/tb.sv $(3); \
  { cat $(SIM_CELLS)/cells.f; printf '%s\n' $(5) $(4) $(3) $(1)/tb.sv; } > $(1)/files.f; \
  $(call netlist_sim,$(1),files.f,$(2)_tb,sim.log) || { tail -20 $(1)/sim.log; exit 1; }; \
  grep '^four state: [0-9]' $(1)/sim.log; \
  grep -q '^four state: passed' $(1)/sim.log )
endef

# all clocks shift at the core period
SIM_SHIFT_PERIOD ?= 1.111
SCAN_MAX_LENGTH = $(call orfs_value,SCAN_MAX_LENGTH)
SCAN_FIRST_STAGES = $(call orfs_value,SCAN_FIRST_STAGES)

.PHONY: scan-shift four-state scan-enable sim-cases
scan-shift: $(SIM_CELLS)/cells.f
	test -s $(SIM_NETLIST)
	@$(call scan_shift,$(SIM_DIR)/scan_shift,$(TOP),$(SIM_NETLIST),$(SIM_BLOCKS),$(SIM_MODELS),$(SIM_CLOCKS),$(SIM_RESETS))

four-state: $(SIM_CELLS)/cells.f
	test -s $(SIM_NETLIST)
	@$(call four_state,$(SIM_DIR)/four_state,$(TOP),$(SIM_NETLIST),$(SIM_BLOCKS),$(SIM_MODELS),$(SIM_CLOCKS),$(SIM_RESETS),$(SIM_CONTROLS))

# fanout of every driver of the scan_en tree after placement repair. The
# repair sizes the tree for slew and load, which it left at most 46 loads a
# driver in the lane and 70 at the top, so a driver of more than 100 means
# that scan_en has no tree.
SCAN_ENABLE_MAX_FANOUT ?= 100

scan-enable: $(BUILD)/place/3_place.odb
	rm -f $(BUILD)/place/scan_enable.rpt
	$(call layout_script,$(BUILD)/place,$(COMMON)/scan_enable.tcl,scan_enable,SCAN_ENABLE_DB=3_place.odb SCAN_ENABLE_MAX_FANOUT=$(SCAN_ENABLE_MAX_FANOUT)) || \
	  { tail -3 $(BUILD)/place/logs/scan_enable.log; exit 1; }
	tail -1 $(BUILD)/place/scan_enable.rpt

# the checks on small netlists of tests/cases, each with its expected verdict
CASES := $(PROJECT_DIR)/tests/cases
SIM_CASE_DIR := $(SIM_DIR)/cases

sim-cases: $(SIM_CELLS)/cells.f
	@$(call scan_shift,$(SIM_CASE_DIR)/scan_case,scan_case,$(CASES)/scan_case.v,,,clk=1 apb_clk=1,rst_n=clk)
	@! ( $(call scan_shift,$(SIM_CASE_DIR)/scan_case_cut,scan_case,$(CASES)/scan_case_cut.v,,,clk=1 apb_clk=1,rst_n=clk) )
	grep -q 'after t1_reg reaches no scan load' $(SIM_CASE_DIR)/scan_case_cut/trace.log
	@! ( $(call scan_shift,$(SIM_CASE_DIR)/scan_case_stuck,scan_case,$(CASES)/scan_case_stuck.v,,,clk=1 apb_clk=1,rst_n=clk) )
	grep -q '^scan shift: chain 2 (2 flops, parity 0): [1-9]' $(SIM_CASE_DIR)/scan_case_stuck/sim.log
	! grep -q '^scan shift: chain [01] ' $(SIM_CASE_DIR)/scan_case_stuck/sim.log
	@$(call four_state,$(SIM_CASE_DIR)/reset_case,reset_case,$(CASES)/reset_case.v,,,clk=1,rst_n=clk,*valid *ready)
	@! ( $(call four_state,$(SIM_CASE_DIR)/reset_case_open,reset_case,$(CASES)/reset_case_open.v,,,clk=1,rst_n=clk,*valid *ready) )
	grep -q '^four state: .* valid = x' $(SIM_CASE_DIR)/reset_case_open/sim.log
	! grep -q '^four state: .* ready = ' $(SIM_CASE_DIR)/reset_case_open/sim.log
	@echo "sim cases: 2 passed and 3 failed where expected"
