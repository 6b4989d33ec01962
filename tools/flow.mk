# the including makefile sets DESIGN_CONFIG, TOP, RTL, SDC, RESETS, DONT_USE
# and THREADS, and BLACKBOXES where hardened blocks stay instances

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTHESIS := /usr/local/bin/gatesyn
LAYOUT := /usr/local/bin/laypnr
SYNTH_EFFORT ?= high

TOOL_VERSIONS := $(shell $(SYNTHESIS) --version | head -1) $(shell $(LAYOUT) -version | head -1)

# the stock flow, run by the layout tool on the stage's own folder
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(DESIGN_CONFIG) OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)'

define orfs_in
$(ORFS) WORK_HOME=$(1) RESULTS_DIR=$(1) LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects
endef

orfs_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

# $(call synthesize,folder[,sources]): gate netlist $(TOP).v with reports,
# from $(RTL) or the sources given
define synthesize
mkdir -p $(1)
cd $(1) && \
  SYNTH_TOP=$(TOP) SYNTH_FILES='$(if $(2),$(2),$(RTL))' SYNTH_SDC=$(SDC) SYNTH_RESETS='$(RESETS)' SYNTH_BLACKBOXES='$(BLACKBOXES)' \
  SYNTH_DONT_USE='$(DONT_USE)' \
  SYNTH_LIBS="$(call orfs_value,SLOW_LIB_FILES)" \
  SYNTH_LEFS="$(call orfs_value,TECH_LEF) $(call orfs_value,SC_LEF) $(call orfs_value,ADDITIONAL_LEFS)" \
  PLATFORM_DIR="$(call orfs_value,PLATFORM_DIR)" SYNTH_NETLIST=$(1)/$(TOP).v SYNTH_REPORTS=$(1)/reports \
  SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
  $(SYNTHESIS) --run-record $(1)/synth.run.json $(TOOLS_DIR)/synth.tcl > $(1)/synth.log 2>&1 || \
  { tail -20 $(1)/synth.log; exit 1; }
endef

# $(call import_netlist,folder): the flow's 1_synth.odb from the gate netlist.
# the flow copies SDC_FILE into its folder, where the files that it sources are
# not found, so it gets a one-line file that sources the real one
define import_netlist
echo 'source $(SDC)' > $(1)/constraints.sdc
$(call orfs_in,$(1)) SYNTH_NETLIST_FILES=$(1)/$(TOP).v SDC_FILE=$(1)/constraints.sdc do-yosys do-1_synth
endef

# $(call layout_stages,folder,targets)
define layout_stages
$(call orfs_in,$(1)) FLOW_SDC=$(SDC) $(2)
endef

# $(call layout_script,folder,script,log[,variables]): a script in the flow's
# setting, with flow variables of its own such as CORNERS
define layout_script
$(call orfs_in,$(1)) FLOW_SDC=$(SDC) RUN_SCRIPT=$(2) RUN_LOG_NAME_STEM=$(3) $(4) run > /dev/null
endef
