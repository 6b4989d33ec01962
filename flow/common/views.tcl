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

# mean clock latency of the block's flops from its clock pin, which the top
# balances its own registers to
if {$view_corner eq "slow"} {
  sta::find_timing
  set sum 0.0
  set count 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      continue
    }
    foreach vertex [$pin vertices] {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
      if {$path ne "NULL"} {
        set sum [expr {$sum + [$path arrival]}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    utl::error FLW 952 "no clock arrival at any flop"
  }
  set latency [format %.1f [expr {$sum / $count * 1e12}]]
  puts "views: mean flop clock latency $latency ps over $count flops"
  set out [open $::env(RESULTS_DIR)/${top}_clock_latency.tmp w]
  puts $out $latency
  close $out
  file rename -force $::env(RESULTS_DIR)/${top}_clock_latency.tmp $::env(RESULTS_DIR)/${top}_clock_latency_ps
}
