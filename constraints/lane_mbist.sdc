# bist select is an apb register bit at the top, not a lane pin, so the mbist
# mode of the lane is timed with the functional constraints
source [file join [file dirname [info script]] lane_func.sdc]
