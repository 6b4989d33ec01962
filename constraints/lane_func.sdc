# functional mode of the lane
set core_period 1111
set test_value 0

# 600 ps outside the lane leaves 478 ps from pin to register inside
set port_delay 600

source [file join [file dirname [info script]] lane.sdc]
