source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# wires as the stage knows them
set wires $::env(REPORT_WIRES)
switch $wires {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(REPORT_SPEF)
    }
  }
  default {
    utl::error FLW 941 "unknown wires $wires"
  }
}

# the constraints as sign-off reads them, after the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set rpt $::env(REPORT_FILE).tmp
set report [open $rpt w]
puts $report "$::env(REPORT_DB), wires: $wires"

# cells by kind and threshold; taps, fill and decap aside
set block [ord::get_db_block]
set cells 0
set area 0.0
set flops 0
set buffers 0
set clock_cells 0
array set vt {L 0 R 0 SL 0}
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> kind]} { incr vt($kind) }
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} { incr flops }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
  set output [$inst getFirstOutput]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} { incr clock_cells }
}
puts $report [format "cells %d, area %.1f um2 (flops %d, buffers %d, clock tree cells %d)" \
  $cells $area $flops $buffers $clock_cells]
puts $report [format "thresholds: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" \
  $vt(L) [expr {100.0 * $vt(L) / $cells}] $vt(R) [expr {100.0 * $vt(R) / $cells}] \
  $vt(SL) [expr {100.0 * $vt(SL) / $cells}]]

# slack at each corner
foreach corner $::env(CORNERS) {
  puts $report [format "%s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}

# register clock latency, midway between early and late as sign-off takes
# it, macros apart; skew is the spread of these latencies
set latencies [::clock_arrival::sinks clk]
foreach corner $::env(CORNERS) {
  set values [lsort -real [dict values [dict get $latencies $corner]]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%s clock: %d registers, latency min %.1f mean %.1f max %.1f, spread %.1f" $corner \
    [llength $values] [lindex $values 0] $mean [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
close $report

set file [open $rpt a]
puts $file "\nmacro clock pins"
close $file
foreach corner $::env(CORNERS) {
  foreach pin [get_pins */clk] {
    report_arrival -scene $corner -digits 1 $pin >> $rpt
  }
}
foreach corner $::env(CORNERS) {
  report_clock_latency -corner $corner -digits 1 >> $rpt
  report_clock_skew -corner $corner -digits 1 >> $rpt
  report_clock_skew -hold -corner $corner -digits 1 >> $rpt
}

# worst endpoints by kind of path, then the worst paths in full
set registers [all_registers]
foreach {kind from to} [list "register to register" $registers $registers \
    "input to register" [all_inputs] $registers "register to output" $registers [all_outputs]] {
  set file [open $rpt a]
  puts $file "\n$kind, slow corner"
  close $file
  report_checks -corner slow -path_delay max -from $from -to $to -group_path_count 15 \
    -endpoint_path_count 1 -format end -digits 1 >> $rpt
}
foreach corner $::env(CORNERS) {
  set file [open $rpt a]
  puts $file "\nhold, $corner corner"
  close $file
  report_checks -corner $corner -path_delay min -group_path_count 15 -endpoint_path_count 1 \
    -format end -digits 1 >> $rpt
}
report_checks -corner slow -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $rpt
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay min -group_path_count 2 -digits 1 >> $rpt
}
file rename -force $rpt $::env(REPORT_FILE)
