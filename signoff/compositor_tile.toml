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
sources.VDD = [["M6", 12.400, 1.977], ["M6", 34.000, 1.977], ["M6", 55.600, 1.977], ["M6", 77.200, 1.977], ["M6", 12.400, 7.377], ["M6", 34.000, 7.377], ["M6", 55.600, 7.377], ["M6", 77.200, 7.377], ["M6", 12.400, 12.777], ["M6", 34.000, 12.777], ["M6", 55.600, 12.777], ["M6", 77.200, 12.777], ["M6", 12.400, 18.177], ["M6", 34.000, 18.177], ["M6", 55.600, 18.177], ["M6", 77.200, 18.177], ["M6", 12.400, 23.577], ["M6", 34.000, 23.577], ["M6", 55.600, 23.577], ["M6", 77.200, 23.577], ["M6", 12.400, 28.977], ["M6", 34.000, 28.977], ["M6", 55.600, 28.977], ["M6", 77.200, 28.977], ["M6", 12.400, 34.377], ["M6", 34.000, 34.377], ["M6", 55.600, 34.377], ["M6", 77.200, 34.377], ["M6", 12.400, 39.777], ["M6", 34.000, 39.777], ["M6", 55.600, 39.777], ["M6", 77.200, 39.777], ["M6", 12.400, 45.177], ["M6", 34.000, 45.177], ["M6", 55.600, 45.177], ["M6", 77.200, 45.177], ["M6", 12.400, 50.577], ["M6", 34.000, 50.577], ["M6", 55.600, 50.577], ["M6", 77.200, 50.577], ["M6", 12.400, 55.977], ["M6", 34.000, 55.977], ["M6", 55.600, 55.977], ["M6", 77.200, 55.977], ["M6", 12.400, 61.377], ["M6", 34.000, 61.377], ["M6", 55.600, 61.377], ["M6", 77.200, 61.377], ["M6", 12.400, 66.777], ["M6", 34.000, 66.777], ["M6", 55.600, 66.777], ["M6", 77.200, 66.777], ["M6", 12.400, 72.177], ["M6", 34.000, 72.177], ["M6", 55.600, 72.177], ["M6", 77.200, 72.177], ["M6", 12.400, 77.577], ["M6", 34.000, 77.577], ["M6", 55.600, 77.577], ["M6", 77.200, 77.577], ["M6", 12.400, 82.977], ["M6", 34.000, 82.977], ["M6", 55.600, 82.977], ["M6", 77.200, 82.977]]
sources.VSS = [["M6", 11.760, 1.593], ["M6", 33.360, 1.593], ["M6", 54.960, 1.593], ["M6", 76.560, 1.593], ["M6", 11.760, 6.993], ["M6", 33.360, 6.993], ["M6", 54.960, 6.993], ["M6", 76.560, 6.993], ["M6", 11.760, 12.393], ["M6", 33.360, 12.393], ["M6", 54.960, 12.393], ["M6", 76.560, 12.393], ["M6", 11.760, 17.793], ["M6", 33.360, 17.793], ["M6", 54.960, 17.793], ["M6", 76.560, 17.793], ["M6", 11.760, 23.193], ["M6", 33.360, 23.193], ["M6", 54.960, 23.193], ["M6", 76.560, 23.193], ["M6", 11.760, 28.593], ["M6", 33.360, 28.593], ["M6", 54.960, 28.593], ["M6", 76.560, 28.593], ["M6", 11.760, 33.993], ["M6", 33.360, 33.993], ["M6", 54.960, 33.993], ["M6", 76.560, 33.993], ["M6", 11.760, 39.393], ["M6", 33.360, 39.393], ["M6", 54.960, 39.393], ["M6", 76.560, 39.393], ["M6", 11.760, 44.793], ["M6", 33.360, 44.793], ["M6", 54.960, 44.793], ["M6", 76.560, 44.793], ["M6", 11.760, 50.193], ["M6", 33.360, 50.193], ["M6", 54.960, 50.193], ["M6", 76.560, 50.193], ["M6", 11.760, 55.593], ["M6", 33.360, 55.593], ["M6", 54.960, 55.593], ["M6", 76.560, 55.593], ["M6", 11.760, 60.993], ["M6", 33.360, 60.993], ["M6", 54.960, 60.993], ["M6", 76.560, 60.993], ["M6", 11.760, 66.393], ["M6", 33.360, 66.393], ["M6", 54.960, 66.393], ["M6", 76.560, 66.393], ["M6", 11.760, 71.793], ["M6", 33.360, 71.793], ["M6", 54.960, 71.793], ["M6", 76.560, 71.793], ["M6", 11.760, 77.193], ["M6", 33.360, 77.193], ["M6", 54.960, 77.193], ["M6", 76.560, 77.193], ["M6", 11.760, 82.593], ["M6", 33.360, 82.593], ["M6", 54.960, 82.593], ["M6", 76.560, 82.593]]
