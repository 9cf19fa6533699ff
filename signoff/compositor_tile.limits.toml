# compositor_tile: the hardened compositing tile, placed eight times
kind = "block"
kit = "asap7"
cells = 54000                       # twice the planned 27,000

[limits]
ir_drop_pct = 0.7                   # the tile's share of the 3% rail budget; the top has 2.3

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

# tile outline from 58% of the scan-inserted cell area at RTL freeze (82.134 x 90.45 um),
# with 1% for the register copies and stage moves that closure adds
[[goal]]
figure = "die_area_um2"
max = 7500
