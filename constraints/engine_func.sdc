# functional mode of the engine
set core_period 1111
set test_value 0

source [file join [file dirname [info script]] engine.sdc]

# header link
set_input_delay {*}$core -max 500 [get_ports {hdr_valid hdr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {hdr_valid hdr_data[*]}]
set_output_delay {*}$core -max 500 [get_ports hdr_ready]
set_output_delay {*}$core -min 0 [get_ports hdr_ready]

# host link
set_input_delay {*}$core -max 445 [get_ports {host_valid host_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {host_valid host_data[*]}]
set_output_delay {*}$core -max 445 [get_ports host_ready]
set_output_delay {*}$core -min 0 [get_ports host_ready]

# completion link
set_input_delay {*}$core -max 555 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 555 [get_ports {cpl_valid cpl_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data[*]}]

# apb
set_input_delay {*}$apb -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_output_delay {*}$apb -max 4000 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb -min 0 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# rst_n only clears the first two stages of the core reset synchronizer
# while test_mode is 0, so it is bounded by one core period, as a crossing
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# asynchronous reset input, no hold check
set_false_path -hold -from [get_ports rst_n]
# apb_rst_n only clears the apb reset synchronizer while test_mode is 0
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
# asynchronous reset input, no hold check
set_false_path -hold -from [get_ports apb_rst_n]

# scan chains keep the shift mode's 40% of their clock's period
set_input_delay {*}$core -max 444 [get_ports [concat scan_en test_mode $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en test_mode $core_scan_in]]
set_output_delay {*}$core -max 444 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[39]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[39]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[39]}]
