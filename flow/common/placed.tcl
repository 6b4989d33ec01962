source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# the checks read DEF, since openroad cannot read this database; the
# equivalence check reads the stitched netlist
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/3_place.v

# cells by kind and threshold; taps and fill aside
set block [ord::get_db_block]
set cells 0
set flops 0
set scan 0
set buffers 0
array set vt {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> kind]} { incr vt($kind) }
  if {[regexp {^(DFF|SDF|ASYNC)} $name]} { incr flops }
  if {[string match SDFH* $name]} { incr scan }
  if {[regexp {^(BUF|HB)} $name]} { incr buffers }
}

set report [open $::env(RESULTS_DIR)/timing.rpt.tmp w]
puts $report "cells $cells (flops $flops, scan flops $scan, buffers $buffers)"
puts $report [format "thresholds: LVT %d (%.1f%%), RVT %d (%.1f%%), SLVT %d (%.1f%%)" \
  $vt(L) [expr {100.0 * $vt(L) / $cells}] $vt(R) [expr {100.0 * $vt(R) / $cells}] \
  $vt(SL) [expr {100.0 * $vt(SL) / $cells}]]
foreach corner $::env(CORNERS) {
  puts $report [format "%s: setup wns %.1f tns %.1f, hold wns %.1f" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
close $report

# worst endpoints by kind of path, then the worst paths in full
set rpt $::env(RESULTS_DIR)/timing.rpt.tmp
set registers [all_registers]
foreach {kind from to} [list "register to register" $registers $registers \
    "input to register" [all_inputs] $registers "register to output" $registers [all_outputs]] {
  set file [open $rpt a]
  puts $file "\n$kind, slow corner"
  close $file
  report_checks -corner slow -path_delay max -from $from -to $to -group_path_count 15 \
    -endpoint_path_count 1 -format end -digits 1 >> $rpt
}
report_checks -corner slow -path_delay max -from $registers -to $registers -group_path_count 5 \
  -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 >> $rpt
report_checks -corner slow -path_delay max -from [all_inputs] -group_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 >> $rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 >> $rpt
file rename -force $rpt $::env(RESULTS_DIR)/timing.rpt
