# Matching lane, hardened partition placed four times in the engine.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 21,000 cells of one lane
cells = 42000

[limits]
# share of the 3% per rail at 1.25 times the power-virus load: 2.4% at the load itself, 0.6% inside the lane
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=virus"

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.111

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

# outline at RTL freeze: 186.354 x 133.110 um, 1.4:1, sized for 54% utilization of the routed cells
[[goal]]
figure = "die_area_um2"
max = 24806
