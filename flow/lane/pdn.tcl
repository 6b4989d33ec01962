# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, M5 straps every 20 rows and M6 straps every 40 rows.
# the M6 straps are the lane's supply pins, which the top reaches from M7.
define_pdn_grid -name lane -voltage_domains CORE -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# the macros' M4 supply rails meet the M5 straps that cross them
define_pdn_grid -name lists -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid lists -layers {M4 M5}
