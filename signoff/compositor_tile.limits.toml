# compositor_tile: the hardened compositing tile, placed eight times
kind = "block"
kit = "asap7"
cells = 54000                       # twice the planned 27,000

[limits]
ir_drop_pct = 1.0                   # the tile's share of the 3% rail budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
max_fanout = 32

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]
