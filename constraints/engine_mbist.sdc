# bist select is an apb register bit, not a port, so the mbist mode is timed
# with the functional constraints
source [file join [file dirname [info script]] engine_func.sdc]
