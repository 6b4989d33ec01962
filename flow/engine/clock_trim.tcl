source [file join [file dirname [info script]] clock_procs.tcl]

# the tree stage balances on placement estimates, which put the regions up to 60 ps
# off their routed arrivals (engine-005: east 50 ps after the lanes' flops, north 15).
# The same balance runs again on the extracted wires; it can only add delay.
set ::engine_clock_estimate 0
engine_find_roots
engine_balance_free_gated
engine_balance_memories
engine_balance_lanes
