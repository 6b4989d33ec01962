# the mode files set core_period and test_value, source this file and add the
# port budgets

# core and apb clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en and test_mode are static in each mode: 0 in func and mbist, 1 in shift
set_case_analysis $test_value [get_ports scan_en]
# test_mode is static in each mode, with the value of scan_en
set_case_analysis $test_value [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]

# the lanes' list macros are seen only where the lanes are timed flat, not
# beside the lanes' own timing views
set list_macros [get_lib_cells -quiet */fakeram7_64x256]
if {[llength $list_macros]} {
  set_timing_derate -early 0.90 -cell_delay $list_macros
  set_timing_derate -late 1.10 -cell_delay $list_macros
}

# clk and apb_clk are asynchronous. every crossing goes through a sync_cell or
# carries handshake data held stable until the acknowledge returns, so each
# is bounded by one core period and has no hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
# apb to core crossings, bounded as above
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
# no hold check between asynchronous clocks
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_clk]

# scan chains 0 to 38 are clocked by clk, chain 39 by apb_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 39} {incr chain} {
  lappend core_scan_in [format {scan_in[%d]} $chain]
  lappend core_scan_out [format {scan_out[%d]} $chain]
}
