# one corner a session: with several loaded, every view gets the slow
# corner's clock to output, which hides hold misses at the top
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 951 "views are written with one corner loaded, not $view_corner"
}
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_DB)
read_spef -corner $view_corner $::env(VIEW_SPEF)

# the constraints without driving cells, which the timing model would count
# into every arc from its ports
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set top [[ord::get_db_block] getName]
set lib $::env(RESULTS_DIR)/${top}_$view_corner.lib
write_timing_model -corner $view_corner -library_name ${top}_$view_corner $lib.tmp
file rename -force $lib.tmp $lib
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$top.lef.tmp
  file rename -force $::env(RESULTS_DIR)/$top.lef.tmp $::env(RESULTS_DIR)/$top.lef
}
