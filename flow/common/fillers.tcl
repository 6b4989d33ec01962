# fillers and decaps go in before detailed routing, so that the router sees
# their M1 shapes; placed after it they can break spacing to its wires
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
