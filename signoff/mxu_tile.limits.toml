kind = "block"
kit = "asap7"
cells = 52000                   # twice the tile's estimate of 26,000

[limits]
ir_drop_pct = 0.5               # the tile's share of 2% per rail; the top has 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.88889             # 1.125 GHz
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]
