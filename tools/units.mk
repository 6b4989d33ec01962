# cells of each unit of a level at synthesis, in $(UNITS_DIR)/units.txt. a
# level's Makefile includes this after flow.mk. the run stands apart from the
# level's own synthesis and is in no stage key. UNITS_PARAMETERS gives
# parameters of the top (name=value) to this run alone; the folder does not
# follow them, so a level that sets them also sets UNITS_DIR.

UNITS_DIR ?= $(BUILD)/units
UNITS_PARAMETERS ?=
UNITS_SCRIPTS := $(TOOLS_DIR)/synth_units.tcl $(TOOLS_DIR)/synth.tcl

.PHONY: units
units: $(UNITS_DIR)/units.txt

$(UNITS_DIR)/units.txt: $(RTL) $(SDC) $(UNITS_SCRIPTS)
	rm -rf $(@D)
	mkdir -p $(@D)
	cd $(@D) && \
	  SYNTH_TOP=$(TOP) SYNTH_FILES='$(RTL)' SYNTH_SDC=$(SDC) SYNTH_RESETS='$(RESETS)' SYNTH_BLACKBOXES='$(BLACKBOXES)' \
	  SYNTH_DONT_USE='$(DONT_USE)' \
	  SYNTH_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
	  SYNTH_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
	  PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" SYNTH_NETLIST=$(@D)/$(TOP).v SYNTH_REPORTS=$(@D)/reports \
	  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_UNITS=$@ SYNTH_PARAMETERS='$(UNITS_PARAMETERS)' \
	  $(SYNTHESIS) --run-record $(@D)/synth.run.json $(TOOLS_DIR)/synth_units.tcl > $(@D)/synth.log 2>&1 || \
	  { tail -20 $(@D)/synth.log; exit 1; }
