# toe_top at the 950 MHz grade: limits of the specification
kind = "block"
kit = "asap7"

# twice the planned 13,000 cells of the top's own logic
cells = 26000

# top share of the 3% static IR budget at the grade's power
[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power scaled from the 850 MHz figure by 950.6 / 850
[power]
macro_mw.fakeregfile_128x64 = 1.57

# functional clock, 950 MHz grade
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.052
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

# the footprint of the 850 MHz grade
[[goal]]
figure = "die_area_um2"
max = 62500
