# Matching engine, top level with four lanes.
kind = "block"
kit = "asap7"

# ceiling: twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# share of the 3% per rail at 1.25 times the power-virus load: 2.4% at the load itself, 1.8% at the top
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = ["apb_clk"]
modes = ["func", "shift", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.033]

[[timing.port]]
name = ["hdr_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["host_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_header_interval_cycles"
max = 1.5

# every bench run that prints the header interval is a workload within the requirement's conditions
[[goal]]
figure = "bench_max_header_interval_cycles"
max = 1.5

# outline at RTL freeze: 542.592 x 339.120 um, 1.6:1, four lanes in a 2 x 2 block with channels under 12 um
[[goal]]
figure = "die_area_um2"
max = 184004
