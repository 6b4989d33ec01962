# scan shift at 100 MHz
set core_period 10000
set test_value 1

# 40% of the shift period on every port
set port_delay 4000

source [file join [file dirname [info script]] lane.sdc]
