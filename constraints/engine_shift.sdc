# scan shift at 100 MHz
set core_period 10000
set test_value 1

source [file join [file dirname [info script]] engine.sdc]

# every port takes 40% of its clock's period. the reset synchronizers pass
# rst_n and apb_rst_n straight through in this mode, so both are timed as data
set core_inputs [concat {rst_n hdr_valid hdr_data[*] host_valid host_data[*] cpl_ready scan_en test_mode} $core_scan_in]
set core_outputs [concat {hdr_ready host_ready cpl_valid cpl_data[*]} $core_scan_out]
set apb_inputs {apb_rst_n apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[39]}
set apb_outputs {apb_prdata[*] apb_pready apb_pslverr scan_out[39]}

# core clock ports
set_input_delay {*}$core -max 4000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 4000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# apb clock ports
set_input_delay {*}$apb -max 4000 [get_ports $apb_inputs]
set_input_delay {*}$apb -min 0 [get_ports $apb_inputs]
set_output_delay {*}$apb -max 4000 [get_ports $apb_outputs]
set_output_delay {*}$apb -min 0 [get_ports $apb_outputs]
