# Lane partition limits
kind = "block"
kit = "asap7"

# Twice the planned 22,000 cells
cells = 44000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Lane share of the 3% static drop
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# SRAM power for IR analysis
[power]
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram7_256x32 = 2.5

# Outline fixed at RTL freeze: 137.970 x 93.150 um
[[goal]]
figure = "die_area_um2"
max = 12853
