include = "signoff/compositor_tile.limits.toml"
design = "designs/compositor_tile.json"

# flow: the flow's build folder
[vars]
flow = "build/flow"

[files]
synth = "$flow/compositor_tile/results/asap7/compositor_tile/base/1_2_yosys.v"
odb = "$flow/compositor_tile/results/asap7/compositor_tile/base/6_final.odb"
gds = "$flow/compositor_tile/results/asap7/compositor_tile/base/6_final.gds"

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

[[allow]]
what = "unread_input"
names = ["feed_x0[10]", "feed_x0[11]", "feed_x0[12]", "feed_x0[13]", "feed_x0[14]", "feed_x0[15]", "feed_x0[16]", "feed_x0[17]", "feed_x0[18]", "feed_x0[19]", "feed_x0[20]", "feed_x0[21]", "feed_x0[22]", "feed_x0[23]", "feed_x0[34]", "feed_x0[35]", "feed_x0[36]", "feed_x0[37]", "feed_x0[38]", "feed_x0[39]", "feed_x0[40]", "feed_x0[41]", "feed_x0[42]", "feed_x0[43]", "feed_x0[44]", "feed_x0[45]", "feed_x0[46]", "feed_x0[47]", "feed_dx[10]", "feed_dx[11]", "feed_dx[12]", "feed_dx[13]", "feed_dx[14]", "feed_dx[15]", "feed_dx[16]", "feed_dx[17]", "feed_dx[18]", "feed_dx[19]", "feed_dx[20]", "feed_dx[21]", "feed_dx[32]", "feed_dx[33]", "feed_dx[34]", "feed_dx[35]", "feed_dx[36]", "feed_dx[37]", "feed_dx[38]", "feed_dx[39]", "feed_dx[40]", "feed_dx[41]", "feed_dx[42]", "feed_dx[43]", "feed_y0[8]", "feed_y0[9]", "feed_y0[10]", "feed_y0[11]", "feed_y0[12]", "feed_y0[13]", "feed_y0[14]", "feed_y0[15]", "feed_y0[16]", "feed_y0[17]", "feed_y0[18]", "feed_y0[19]", "feed_y0[20]", "feed_y0[21]", "feed_y0[22]", "feed_y0[23]", "feed_y0[32]", "feed_y0[33]", "feed_y0[34]", "feed_y0[35]", "feed_y0[36]", "feed_y0[37]", "feed_y0[38]", "feed_y0[39]", "feed_y0[40]", "feed_y0[41]", "feed_y0[42]", "feed_y0[43]", "feed_y0[44]", "feed_y0[45]", "feed_y0[46]", "feed_y0[47]", "feed_dy[8]", "feed_dy[9]", "feed_dy[10]", "feed_dy[11]", "feed_dy[12]", "feed_dy[13]", "feed_dy[14]", "feed_dy[15]", "feed_dy[16]", "feed_dy[17]", "feed_dy[18]", "feed_dy[19]", "feed_dy[20]", "feed_dy[21]", "feed_dy[30]", "feed_dy[31]", "feed_dy[32]", "feed_dy[33]", "feed_dy[34]", "feed_dy[35]", "feed_dy[36]", "feed_dy[37]", "feed_dy[38]", "feed_dy[39]", "feed_dy[40]", "feed_dy[41]", "feed_dy[42]", "feed_dy[43]", "feed_base[2]", "feed_base[3]", "feed_base[4]", "feed_base[5]", "feed_base[6]", "feed_base[7]", "feed_base[8]", "feed_base[9]", "feed_base[10]", "feed_base[11]", "feed_base[12]", "feed_base[13]", "feed_base[14]", "feed_base[15]", "feed_base[18]", "feed_base[19]", "feed_base[20]", "feed_base[21]", "feed_base[22]", "feed_base[23]", "feed_base[24]", "feed_base[25]", "feed_base[26]", "feed_base[27]", "feed_base[28]", "feed_base[29]", "feed_base[30]", "feed_base[31]"]
reason = "the window and the bank base are narrower than the feed fields, which keep the top's full coordinate width"

# supply from the top: its M7 straps (21.6 um pitch, placed as in the top's floorplan) cross the tile's M6 straps
# at four places each, so each rail is fed at 68 points and not along every strap
[power]
sources.VDD = [["M6", 8.990, 1.977], ["M6", 30.590, 1.977], ["M6", 52.190, 1.977], ["M6", 73.790, 1.977], ["M6", 8.990, 7.377], ["M6", 30.590, 7.377], ["M6", 52.190, 7.377], ["M6", 73.790, 7.377], ["M6", 8.990, 12.777], ["M6", 30.590, 12.777], ["M6", 52.190, 12.777], ["M6", 73.790, 12.777], ["M6", 8.990, 18.177], ["M6", 30.590, 18.177], ["M6", 52.190, 18.177], ["M6", 73.790, 18.177], ["M6", 8.990, 23.577], ["M6", 30.590, 23.577], ["M6", 52.190, 23.577], ["M6", 73.790, 23.577], ["M6", 8.990, 28.977], ["M6", 30.590, 28.977], ["M6", 52.190, 28.977], ["M6", 73.790, 28.977], ["M6", 8.990, 34.377], ["M6", 30.590, 34.377], ["M6", 52.190, 34.377], ["M6", 73.790, 34.377], ["M6", 8.990, 39.777], ["M6", 30.590, 39.777], ["M6", 52.190, 39.777], ["M6", 73.790, 39.777], ["M6", 8.990, 45.177], ["M6", 30.590, 45.177], ["M6", 52.190, 45.177], ["M6", 73.790, 45.177], ["M6", 8.990, 50.577], ["M6", 30.590, 50.577], ["M6", 52.190, 50.577], ["M6", 73.790, 50.577], ["M6", 8.990, 55.977], ["M6", 30.590, 55.977], ["M6", 52.190, 55.977], ["M6", 73.790, 55.977], ["M6", 8.990, 61.377], ["M6", 30.590, 61.377], ["M6", 52.190, 61.377], ["M6", 73.790, 61.377], ["M6", 8.990, 66.777], ["M6", 30.590, 66.777], ["M6", 52.190, 66.777], ["M6", 73.790, 66.777], ["M6", 8.990, 72.177], ["M6", 30.590, 72.177], ["M6", 52.190, 72.177], ["M6", 73.790, 72.177], ["M6", 8.990, 77.577], ["M6", 30.590, 77.577], ["M6", 52.190, 77.577], ["M6", 73.790, 77.577], ["M6", 8.990, 82.977], ["M6", 30.590, 82.977], ["M6", 52.190, 82.977], ["M6", 73.790, 82.977], ["M6", 8.990, 88.377], ["M6", 30.590, 88.377], ["M6", 52.190, 88.377], ["M6", 73.790, 88.377]]
sources.VSS = [["M6", 8.350, 1.593], ["M6", 29.950, 1.593], ["M6", 51.550, 1.593], ["M6", 73.150, 1.593], ["M6", 8.350, 6.993], ["M6", 29.950, 6.993], ["M6", 51.550, 6.993], ["M6", 73.150, 6.993], ["M6", 8.350, 12.393], ["M6", 29.950, 12.393], ["M6", 51.550, 12.393], ["M6", 73.150, 12.393], ["M6", 8.350, 17.793], ["M6", 29.950, 17.793], ["M6", 51.550, 17.793], ["M6", 73.150, 17.793], ["M6", 8.350, 23.193], ["M6", 29.950, 23.193], ["M6", 51.550, 23.193], ["M6", 73.150, 23.193], ["M6", 8.350, 28.593], ["M6", 29.950, 28.593], ["M6", 51.550, 28.593], ["M6", 73.150, 28.593], ["M6", 8.350, 33.993], ["M6", 29.950, 33.993], ["M6", 51.550, 33.993], ["M6", 73.150, 33.993], ["M6", 8.350, 39.393], ["M6", 29.950, 39.393], ["M6", 51.550, 39.393], ["M6", 73.150, 39.393], ["M6", 8.350, 44.793], ["M6", 29.950, 44.793], ["M6", 51.550, 44.793], ["M6", 73.150, 44.793], ["M6", 8.350, 50.193], ["M6", 29.950, 50.193], ["M6", 51.550, 50.193], ["M6", 73.150, 50.193], ["M6", 8.350, 55.593], ["M6", 29.950, 55.593], ["M6", 51.550, 55.593], ["M6", 73.150, 55.593], ["M6", 8.350, 60.993], ["M6", 29.950, 60.993], ["M6", 51.550, 60.993], ["M6", 73.150, 60.993], ["M6", 8.350, 66.393], ["M6", 29.950, 66.393], ["M6", 51.550, 66.393], ["M6", 73.150, 66.393], ["M6", 8.350, 71.793], ["M6", 29.950, 71.793], ["M6", 51.550, 71.793], ["M6", 73.150, 71.793], ["M6", 8.350, 77.193], ["M6", 29.950, 77.193], ["M6", 51.550, 77.193], ["M6", 73.150, 77.193], ["M6", 8.350, 82.593], ["M6", 29.950, 82.593], ["M6", 51.550, 82.593], ["M6", 73.150, 82.593], ["M6", 8.350, 87.993], ["M6", 29.950, 87.993], ["M6", 51.550, 87.993], ["M6", 73.150, 87.993]]
