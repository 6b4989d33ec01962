# the functional constraints with every clock path made 50% slower late,
# which takes the insertion delay and the skew past their budgets
source [file join [file dirname [info script]] .. .. constraints engine_func.sdc]

set_timing_derate -late -clock -cell_delay 1.5
set_timing_derate -late -clock -net_delay 1.5
