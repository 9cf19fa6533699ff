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

# supply from the top: its M7 straps (21.6 um pitch, placed as in the top's floorplan) cross the tile's M6 straps
# at four places each, so each rail is fed at 64 points and not along every strap
[power]
sources.VDD = [["M6", 11.760, 1.977], ["M6", 33.360, 1.977], ["M6", 54.960, 1.977], ["M6", 76.560, 1.977], ["M6", 11.760, 7.377], ["M6", 33.360, 7.377], ["M6", 54.960, 7.377], ["M6", 76.560, 7.377], ["M6", 11.760, 12.777], ["M6", 33.360, 12.777], ["M6", 54.960, 12.777], ["M6", 76.560, 12.777], ["M6", 11.760, 18.177], ["M6", 33.360, 18.177], ["M6", 54.960, 18.177], ["M6", 76.560, 18.177], ["M6", 11.760, 23.577], ["M6", 33.360, 23.577], ["M6", 54.960, 23.577], ["M6", 76.560, 23.577], ["M6", 11.760, 28.977], ["M6", 33.360, 28.977], ["M6", 54.960, 28.977], ["M6", 76.560, 28.977], ["M6", 11.760, 34.377], ["M6", 33.360, 34.377], ["M6", 54.960, 34.377], ["M6", 76.560, 34.377], ["M6", 11.760, 39.777], ["M6", 33.360, 39.777], ["M6", 54.960, 39.777], ["M6", 76.560, 39.777], ["M6", 11.760, 45.177], ["M6", 33.360, 45.177], ["M6", 54.960, 45.177], ["M6", 76.560, 45.177], ["M6", 11.760, 50.577], ["M6", 33.360, 50.577], ["M6", 54.960, 50.577], ["M6", 76.560, 50.577], ["M6", 11.760, 55.977], ["M6", 33.360, 55.977], ["M6", 54.960, 55.977], ["M6", 76.560, 55.977], ["M6", 11.760, 61.377], ["M6", 33.360, 61.377], ["M6", 54.960, 61.377], ["M6", 76.560, 61.377], ["M6", 11.760, 66.777], ["M6", 33.360, 66.777], ["M6", 54.960, 66.777], ["M6", 76.560, 66.777], ["M6", 11.760, 72.177], ["M6", 33.360, 72.177], ["M6", 54.960, 72.177], ["M6", 76.560, 72.177], ["M6", 11.760, 77.577], ["M6", 33.360, 77.577], ["M6", 54.960, 77.577], ["M6", 76.560, 77.577], ["M6", 11.760, 82.977], ["M6", 33.360, 82.977], ["M6", 54.960, 82.977], ["M6", 76.560, 82.977]]
sources.VSS = [["M6", 12.400, 1.593], ["M6", 34.000, 1.593], ["M6", 55.600, 1.593], ["M6", 77.200, 1.593], ["M6", 12.400, 6.993], ["M6", 34.000, 6.993], ["M6", 55.600, 6.993], ["M6", 77.200, 6.993], ["M6", 12.400, 12.393], ["M6", 34.000, 12.393], ["M6", 55.600, 12.393], ["M6", 77.200, 12.393], ["M6", 12.400, 17.793], ["M6", 34.000, 17.793], ["M6", 55.600, 17.793], ["M6", 77.200, 17.793], ["M6", 12.400, 23.193], ["M6", 34.000, 23.193], ["M6", 55.600, 23.193], ["M6", 77.200, 23.193], ["M6", 12.400, 28.593], ["M6", 34.000, 28.593], ["M6", 55.600, 28.593], ["M6", 77.200, 28.593], ["M6", 12.400, 33.993], ["M6", 34.000, 33.993], ["M6", 55.600, 33.993], ["M6", 77.200, 33.993], ["M6", 12.400, 39.393], ["M6", 34.000, 39.393], ["M6", 55.600, 39.393], ["M6", 77.200, 39.393], ["M6", 12.400, 44.793], ["M6", 34.000, 44.793], ["M6", 55.600, 44.793], ["M6", 77.200, 44.793], ["M6", 12.400, 50.193], ["M6", 34.000, 50.193], ["M6", 55.600, 50.193], ["M6", 77.200, 50.193], ["M6", 12.400, 55.593], ["M6", 34.000, 55.593], ["M6", 55.600, 55.593], ["M6", 77.200, 55.593], ["M6", 12.400, 60.993], ["M6", 34.000, 60.993], ["M6", 55.600, 60.993], ["M6", 77.200, 60.993], ["M6", 12.400, 66.393], ["M6", 34.000, 66.393], ["M6", 55.600, 66.393], ["M6", 77.200, 66.393], ["M6", 12.400, 71.793], ["M6", 34.000, 71.793], ["M6", 55.600, 71.793], ["M6", 77.200, 71.793], ["M6", 12.400, 77.193], ["M6", 34.000, 77.193], ["M6", 55.600, 77.193], ["M6", 77.200, 77.193], ["M6", 12.400, 82.593], ["M6", 34.000, 82.593], ["M6", 55.600, 82.593], ["M6", 77.200, 82.593]]
