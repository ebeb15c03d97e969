kind = "block"
kit = "asap7"
cells = 54000

[timing]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram7_256x32 = 2.0

# Tile outline at 53% starting utilization, fixed at RTL freeze: die 96.667 x 187.394 um
[[goal]]
figure = "die_area_um2"
min = 18114
max = 18115
