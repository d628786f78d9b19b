# toe_slice at the 950 MHz grade: limits of the specification
kind = "block"
kit = "asap7"

# twice the planned 27,000 cells
cells = 54000

# slice share of the 3% static IR budget at the grade's power
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power scaled from the 850 MHz figures by 950.6 / 850
[power]
macro_mw.fakeregfile_128x64 = 1.57
macro_mw.fakeram7_64x28 = 0.56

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

# the footprint of the 850 MHz grade
[[goal]]
figure = "die_area_um2"
max = 11900
