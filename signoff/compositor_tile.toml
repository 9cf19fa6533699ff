include = "signoff/compositor_tile.limits.toml"
design = "designs/compositor_tile.json"

[files]
synth = "build/flow/compositor_tile/results/asap7/compositor_tile/base/1_2_yosys.v"
odb = "build/flow/compositor_tile/results/asap7/compositor_tile/base/6_final.odb"
gds = "build/flow/compositor_tile/results/asap7/compositor_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/compositor_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compositor_tile_shift.sdc"]

# port environment and the tile's own budgets
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "feed_*"
input_pct = [0, 65]

[[timing.port]]
name = "core_rst_n"
input_pct = [0, 65]

[[timing.port]]
name = "lane_id*"
input_pct = [0, 65]

[[timing.port]]
name = "result_*"
output_pct = [0, 60]

# scan ports keep the tester's share of the period in both modes
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties scan_out low"
