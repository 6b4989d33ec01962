set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(SYNTH_THREADS)

# slow corner, all three thresholds; the macros come last, as the first file sets the units
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# registers keep their names and polarity, so that equivalence pairs them with
# the RTL and the layout's scan swap finds every DFFHQN by its register's name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESETS)

# clocks are gated only by the clock_gate instances of the RTL
set_clock_gating -off

# hardened blocks stay instances, timed by their own views among the libraries
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $reports/stages

report_results > $reports/results.txt
report_estimate > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist $netlist
