# the mode files set core_period, test_value and port_delay, then source this file

# core clock
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# the list macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# port budgets count from the mean clock arrival at the lane's registers.
# every port is registered at its pin and the top's spine registers lie one
# M7 hop away, so all take one budget, derived in "Timing constraints",
# section "Lane budget".
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# reset and bist control
set_input_delay {*}$core -max $port_delay [get_ports {rst_n bist_start}]
set_input_delay {*}$core -min 0 [get_ports {rst_n bist_start}]
set_output_delay {*}$core -max $port_delay [get_ports {bist_done bist_fail[*]}]
set_output_delay {*}$core -min 0 [get_ports {bist_done bist_fail[*]}]

# headers from dispatch
set_input_delay {*}$core -max $port_delay [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core -max $port_delay [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# host operations and claim copies from dispatch
set_input_delay {*}$core -max $port_delay [get_ports {op_valid op_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {op_valid op_data[*]}]
set_output_delay {*}$core -max $port_delay [get_ports op_ready]
set_output_delay {*}$core -min 0 [get_ports op_ready]

# results to the completion unit
set_input_delay {*}$core -max $port_delay [get_ports match_ready]
set_input_delay {*}$core -min 0 [get_ports match_ready]
set_output_delay {*}$core -max $port_delay [get_ports {match_valid match_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {match_valid match_data[*]}]

# claim channels to and from the claims unit
set_input_delay {*}$core -max $port_delay [get_ports {claim_up_ready claim_down_valid claim_down_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {claim_up_ready claim_down_valid claim_down_data[*]}]
set_output_delay {*}$core -max $port_delay [get_ports {claim_up_valid claim_up_data[*] claim_down_ready claim_oldest_valid claim_oldest_stamp[*]}]
set_output_delay {*}$core -min 0 [get_ports {claim_up_valid claim_up_data[*] claim_down_ready claim_oldest_valid claim_oldest_stamp[*]}]

# scan chains
set_input_delay {*}$core -max $port_delay [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max $port_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
