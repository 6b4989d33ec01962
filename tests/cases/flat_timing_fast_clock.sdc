# the engine's shared constraints at a 600 ps core clock, which the lanes'
# walk paths of about 1 ns cannot meet
set core_period 600
set test_value 0

source [file join [file dirname [info script]] .. .. constraints engine.sdc]
