# toe_slice: limits of the specification
kind = "block"
kit = "asap7"

# twice the planned 27,000 cells
cells = 54000

# slice share of the 3% static IR budget
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power at 850 MHz
[power]
macro_mw.fakeregfile_128x64 = 1.4
macro_mw.fakeram7_64x28 = 0.5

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

# outline of the slice at the starting utilization of 54%
[[goal]]
figure = "die_area_um2"
max = 11900
