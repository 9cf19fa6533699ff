# compositor: the top level, with the eight tiles and 32 SRAMs
kind = "block"
kit = "asap7"
cells = 200000                      # twice the top's own logic at synthesis (about 100,000 cells, first estimated at 18,000)

[limits]
ir_drop_pct = 2.3                   # the top's share of the 3% rail budget; the tile has 0.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 8.0
fakeregfile_64x64 = 3.0
fakeregfile_128x64 = 3.0

[timing]
max_fanout = 32

# clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# port environment
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# input stream from the fabric
[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

# output stream to the display engine
[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.38]

# scan shift from the tester
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sustained workload: 3.54 Gpixel/s at 1.06 GHz
[[goal]]
figure = "bench_cycles_per_screen_tile"
max = 306
