source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# extracted parasitics of the routed database at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_before.spef
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# fillers out, so that new and resized cells find room
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# a level's own clock trim on the extracted wires, ahead of the repair
if { [info exists ::env(ECO_CLOCK_TCL)] } {
  source $::env(ECO_CLOCK_TCL)
}
# slew and load on the extracted wires, which the estimates of the earlier stages miss
# on long scan-enable branches (engine-016)
# The scan enable and test mode are constants under the mode's case analysis, and
# repair passes constant nets by, so their trees are repaired with the case lifted.
if { [info exists ::env(ECO_REPAIR_DESIGN)] } {
  set test_ports [get_ports {scan_en test_mode}]
  unset_case_analysis $test_ports
  repair_design -slew_margin $::env(SLEW_MARGIN) -verbose
  set_case_analysis 0 $test_ports
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# cells that neither are new nor changed size stay where they are
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend changed $inst
  } elseif { [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# every net on a new or resized cell is routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
