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

[[allow]]
what = "unread_input"
names = ["feed_x0[10]", "feed_x0[11]", "feed_x0[12]", "feed_x0[13]", "feed_x0[14]", "feed_x0[15]", "feed_x0[16]", "feed_x0[17]", "feed_x0[18]", "feed_x0[19]", "feed_x0[20]", "feed_x0[21]", "feed_x0[22]", "feed_x0[23]", "feed_x0[34]", "feed_x0[35]", "feed_x0[36]", "feed_x0[37]", "feed_x0[38]", "feed_x0[39]", "feed_x0[40]", "feed_x0[41]", "feed_x0[42]", "feed_x0[43]", "feed_x0[44]", "feed_x0[45]", "feed_x0[46]", "feed_x0[47]", "feed_dx[10]", "feed_dx[11]", "feed_dx[12]", "feed_dx[13]", "feed_dx[14]", "feed_dx[15]", "feed_dx[16]", "feed_dx[17]", "feed_dx[18]", "feed_dx[19]", "feed_dx[20]", "feed_dx[21]", "feed_dx[32]", "feed_dx[33]", "feed_dx[34]", "feed_dx[35]", "feed_dx[36]", "feed_dx[37]", "feed_dx[38]", "feed_dx[39]", "feed_dx[40]", "feed_dx[41]", "feed_dx[42]", "feed_dx[43]", "feed_y0[8]", "feed_y0[9]", "feed_y0[10]", "feed_y0[11]", "feed_y0[12]", "feed_y0[13]", "feed_y0[14]", "feed_y0[15]", "feed_y0[16]", "feed_y0[17]", "feed_y0[18]", "feed_y0[19]", "feed_y0[20]", "feed_y0[21]", "feed_y0[22]", "feed_y0[23]", "feed_y0[32]", "feed_y0[33]", "feed_y0[34]", "feed_y0[35]", "feed_y0[36]", "feed_y0[37]", "feed_y0[38]", "feed_y0[39]", "feed_y0[40]", "feed_y0[41]", "feed_y0[42]", "feed_y0[43]", "feed_y0[44]", "feed_y0[45]", "feed_y0[46]", "feed_y0[47]", "feed_dy[8]", "feed_dy[9]", "feed_dy[10]", "feed_dy[11]", "feed_dy[12]", "feed_dy[13]", "feed_dy[14]", "feed_dy[15]", "feed_dy[16]", "feed_dy[17]", "feed_dy[18]", "feed_dy[19]", "feed_dy[20]", "feed_dy[21]", "feed_dy[30]", "feed_dy[31]", "feed_dy[32]", "feed_dy[33]", "feed_dy[34]", "feed_dy[35]", "feed_dy[36]", "feed_dy[37]", "feed_dy[38]", "feed_dy[39]", "feed_dy[40]", "feed_dy[41]", "feed_dy[42]", "feed_dy[43]", "feed_base[2]", "feed_base[3]", "feed_base[4]", "feed_base[5]", "feed_base[6]", "feed_base[7]", "feed_base[8]", "feed_base[9]", "feed_base[10]", "feed_base[11]", "feed_base[12]", "feed_base[13]", "feed_base[14]", "feed_base[15]", "feed_base[18]", "feed_base[19]", "feed_base[20]", "feed_base[21]", "feed_base[22]", "feed_base[23]", "feed_base[24]", "feed_base[25]", "feed_base[26]", "feed_base[27]", "feed_base[28]", "feed_base[29]", "feed_base[30]", "feed_base[31]"]
reason = "the window and the bank base are narrower than the feed fields, which keep the top's full coordinate width"

# supply from the top: its M7 straps (21.6 um pitch, placed as in the top's floorplan) cross the tile's M6 straps
# at three places each, so each rail is fed at 51 points and not along every strap
[power]
sources.VDD = [["M6", 21.040, 1.977], ["M6", 42.640, 1.977], ["M6", 64.240, 1.977], ["M6", 21.040, 7.377], ["M6", 42.640, 7.377], ["M6", 64.240, 7.377], ["M6", 21.040, 12.777], ["M6", 42.640, 12.777], ["M6", 64.240, 12.777], ["M6", 21.040, 18.177], ["M6", 42.640, 18.177], ["M6", 64.240, 18.177], ["M6", 21.040, 23.577], ["M6", 42.640, 23.577], ["M6", 64.240, 23.577], ["M6", 21.040, 28.977], ["M6", 42.640, 28.977], ["M6", 64.240, 28.977], ["M6", 21.040, 34.377], ["M6", 42.640, 34.377], ["M6", 64.240, 34.377], ["M6", 21.040, 39.777], ["M6", 42.640, 39.777], ["M6", 64.240, 39.777], ["M6", 21.040, 45.177], ["M6", 42.640, 45.177], ["M6", 64.240, 45.177], ["M6", 21.040, 50.577], ["M6", 42.640, 50.577], ["M6", 64.240, 50.577], ["M6", 21.040, 55.977], ["M6", 42.640, 55.977], ["M6", 64.240, 55.977], ["M6", 21.040, 61.377], ["M6", 42.640, 61.377], ["M6", 64.240, 61.377], ["M6", 21.040, 66.777], ["M6", 42.640, 66.777], ["M6", 64.240, 66.777], ["M6", 21.040, 72.177], ["M6", 42.640, 72.177], ["M6", 64.240, 72.177], ["M6", 21.040, 77.577], ["M6", 42.640, 77.577], ["M6", 64.240, 77.577], ["M6", 21.040, 82.977], ["M6", 42.640, 82.977], ["M6", 64.240, 82.977], ["M6", 21.040, 88.377], ["M6", 42.640, 88.377], ["M6", 64.240, 88.377]]
sources.VSS = [["M6", 20.400, 1.593], ["M6", 42.000, 1.593], ["M6", 63.600, 1.593], ["M6", 20.400, 6.993], ["M6", 42.000, 6.993], ["M6", 63.600, 6.993], ["M6", 20.400, 12.393], ["M6", 42.000, 12.393], ["M6", 63.600, 12.393], ["M6", 20.400, 17.793], ["M6", 42.000, 17.793], ["M6", 63.600, 17.793], ["M6", 20.400, 23.193], ["M6", 42.000, 23.193], ["M6", 63.600, 23.193], ["M6", 20.400, 28.593], ["M6", 42.000, 28.593], ["M6", 63.600, 28.593], ["M6", 20.400, 33.993], ["M6", 42.000, 33.993], ["M6", 63.600, 33.993], ["M6", 20.400, 39.393], ["M6", 42.000, 39.393], ["M6", 63.600, 39.393], ["M6", 20.400, 44.793], ["M6", 42.000, 44.793], ["M6", 63.600, 44.793], ["M6", 20.400, 50.193], ["M6", 42.000, 50.193], ["M6", 63.600, 50.193], ["M6", 20.400, 55.593], ["M6", 42.000, 55.593], ["M6", 63.600, 55.593], ["M6", 20.400, 60.993], ["M6", 42.000, 60.993], ["M6", 63.600, 60.993], ["M6", 20.400, 66.393], ["M6", 42.000, 66.393], ["M6", 63.600, 66.393], ["M6", 20.400, 71.793], ["M6", 42.000, 71.793], ["M6", 63.600, 71.793], ["M6", 20.400, 77.193], ["M6", 42.000, 77.193], ["M6", 63.600, 77.193], ["M6", 20.400, 82.593], ["M6", 42.000, 82.593], ["M6", 63.600, 82.593], ["M6", 20.400, 87.993], ["M6", 42.000, 87.993], ["M6", 63.600, 87.993]]
