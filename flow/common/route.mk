# stages from global route to the final database, shared by both levels; the
# including makefile sets BUILD, COMMON, FLOW_FILES, SETTINGS and REPORT_FILES
# and builds $(BUILD)/cts/4_cts.odb with its key

# $(call stage_report,folder,database,wires[,extracted parasitics])
define stage_report
rm -f $(1)/timing.rpt
$(call layout_script,$(1),$(COMMON)/timing_report.tcl,timing,REPORT_DB=$(2) REPORT_WIRES=$(3) REPORT_SPEF=$(4) REPORT_FILE=$(1)/timing.rpt)
test -s $(1)/timing.rpt
sed -n '1,/^$$/p' $(1)/timing.rpt
endef

.PHONY: grt route final
grt: $(BUILD)/grt/timing.rpt
route: $(BUILD)/route/5_route.odb
final: $(BUILD)/final/timing.rpt

$(BUILD)/cts/report.key: $(BUILD)/cts/4_cts.odb FORCE
	$(call key,$@,$(BUILD)/cts/key $(REPORT_FILES),$(SETTINGS))

$(BUILD)/cts/timing.rpt: $(BUILD)/cts/report.key
	$(call stage_report,$(@D),4_cts.odb,placement)

# global route with repair on its wires. Congestion is judged here: more gcell
# edges over their adjusted capacity in the last route than the level allows
# (GRT_EDGES_OVER, default none), or more edges short of tracks even before
# the adjustment (GRT_EDGES_SHORT, default none), stops the flow. The router
# writes the report of its last route only where it finds such edges.
CONGESTION := $(BUILD)/grt/reports/congestion_post_recover_power.rpt
GRT_EDGES_OVER ?= 0
GRT_EDGES_SHORT ?= 0

$(BUILD)/grt/key: $(BUILD)/cts/4_cts.odb FORCE
	$(call key,$@,$(BUILD)/cts/key $(FLOW_FILES),$(SETTINGS))

$(BUILD)/grt/5_1_grt.odb: $(BUILD)/grt/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc $(@D)/route.guide
	ln -sf $(BUILD)/cts/4_cts.odb $(BUILD)/cts/4_cts.sdc $(@D)/
	$(call layout_stages,$(@D),do-grt)
	edges=$$(grep -cs 'violation type' $(CONGESTION) || true); \
	  echo "global route: $${edges:-0} gcell edges over the adjusted capacity, $(GRT_EDGES_OVER) allowed"; \
	  test $${edges:-0} -le $(GRT_EDGES_OVER) || { rm -f $@; exit 1; }
	short=$$(grep 'GRT-9038\] Overflow' $(@D)/logs/5_1_grt.log | tail -1 | sed -n 's/.*, \([0-9][0-9]*\) edges short of tracks\.$$/\1/p'); \
	  test -n "$$short" || { echo "global route: no overflow summary of the last route in the log"; rm -f $@; exit 1; }; \
	  echo "global route: $$short gcell edges short of tracks, $(GRT_EDGES_SHORT) allowed"; \
	  test $$short -le $(GRT_EDGES_SHORT) || { rm -f $@; exit 1; }

$(BUILD)/grt/report.key: $(BUILD)/grt/5_1_grt.odb FORCE
	$(call key,$@,$(BUILD)/grt/key $(REPORT_FILES),$(SETTINGS))

$(BUILD)/grt/timing.rpt: $(BUILD)/grt/report.key
	$(call stage_report,$(@D),5_1_grt.odb,global_routing)

# fillers, detailed route
$(BUILD)/route/key: $(BUILD)/grt/5_1_grt.odb FORCE
	$(call key,$@,$(BUILD)/grt/key $(COMMON)/fillers.tcl $(FLOW_FILES),$(SETTINGS))

$(BUILD)/route/5_route.odb: $(BUILD)/route/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc $(@D)/route.guide
	ln -sf $(BUILD)/grt/5_1_grt.odb $(BUILD)/grt/5_1_grt.sdc $(BUILD)/grt/route.guide $(@D)/
	$(call layout_stages,$(@D),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# an ECO round on the routed database where the level names ECO_SCRIPT: timing
# repaired on extracted parasitics at both corners, new and resized cells
# placed around the rest, their nets routed again
ifneq ($(ECO_SCRIPT),)
ROUTED := $(BUILD)/eco

$(BUILD)/eco/key: $(BUILD)/route/5_route.odb FORCE
	$(call key,$@,$(BUILD)/route/key $(ECO_SCRIPT) $(ECO_INPUTS) $(REPORT_FILES) $(FLOW_FILES),$(SETTINGS) $(ECO_VARIABLES))

$(BUILD)/eco/5_route.odb: $(BUILD)/eco/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc $(@D)/*.spef
	$(call layout_script,$(@D),$(ECO_SCRIPT),eco,ECO_DB=$(BUILD)/route/5_route.odb $(ECO_VARIABLES))
	test -s $@
	grep -h "^eco:\|violations\|^worst slack" $(@D)/logs/eco.log | tail -6
else
ROUTED := $(BUILD)/route
endif

.PHONY: eco
eco: $(ROUTED)/5_route.odb

# final database, DEF, netlist, parasitics and GDS, and the routed timing; a
# level with hardened blocks names their GDS in FINAL_INPUTS and the flow's
# variables for the merge in FINAL_VARIABLES
$(BUILD)/final/key: $(ROUTED)/5_route.odb FORCE
	$(call key,$@,$(ROUTED)/key $(FLOW_FILES)$(if $(FINAL_INPUTS), $(FINAL_INPUTS)),$(SETTINGS)$(if $(FINAL_VARIABLES), $(FINAL_VARIABLES)))

$(BUILD)/final/6_final.gds: $(BUILD)/final/key
	rm -rf $(@D)/logs $(@D)/reports $(@D)/objects $(@D)/*.odb $(@D)/*.sdc $(@D)/6_final.*
	ln -sf $(ROUTED)/5_route.odb $(ROUTED)/5_route.sdc $(@D)/
	$(call layout_stages,$(@D),$(FINAL_VARIABLES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)

$(BUILD)/final/report.key: $(BUILD)/final/6_final.gds FORCE
	$(call key,$@,$(BUILD)/final/key $(REPORT_FILES),$(SETTINGS))

$(BUILD)/final/timing.rpt: $(BUILD)/final/report.key
	$(call stage_report,$(@D),6_final.odb,extracted,$(BUILD)/final/6_final.spef)
