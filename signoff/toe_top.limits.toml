# toe_top: limits of the specification
kind = "block"
kit = "asap7"

# twice the planned 13,000 cells of the top's own logic
cells = 26000

# top share of the 3% static IR budget
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power at 850 MHz
[power]
macro_mw.fakeregfile_128x64 = 1.4

# functional clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

# scan shift clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ingress lanes
[[timing.port]]
name = "ig*"
modes = ["func"]
input_pct = [0, 45]

# egress lanes
[[timing.port]]
name = "eg*"
modes = ["func"]
output_pct = [0, 50]

# sustained throughput of the workload run, descriptors per cycle times 1000
[[goal]]
figure = "bench_ingress_x1000"
min = 2000

[[goal]]
figure = "bench_egress_x1000"
min = 2000

# outline of the engine at the starting utilization of 55% in the band, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 62500
