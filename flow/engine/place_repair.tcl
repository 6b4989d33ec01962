# the lanes' pins and the die's edges lie up to 600 um apart, and the placer's repair buffers
# those wires for slew alone, so setup is repaired here on the placed wires; hold waits for the tree
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
