kind = "block"
kit = "asap7"
cells = 26000                   # twice the tile as built at 4 pixels (12,782); the first estimate of 26,000 was not reached

[limits]
ir_drop_pct = 0.5               # the tile's share of 2% per rail; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.83333             # 1.2 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# outline of the 1.125 GHz grade, kept as a fixed input so that the top keeps its floorplan (45.79 x 89.64 um)
[[goal]]
figure = "die_area_um2"
min = 4095.0
max = 4115.0
