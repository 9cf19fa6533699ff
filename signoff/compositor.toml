include = "signoff/compositor.limits.toml"
design = "designs/compositor.json"
patience = 4

# flow: the flow's build folder; stage: the database judged (-D stage=4_cts for a partial run
# on an unrouted database while working, never for sign-off)
[vars]
flow = "build/flow"
stage = "6_final"

[files]
synth = "$flow/compositor/results/asap7/compositor/base/1_2_yosys.v"
odb = "$flow/compositor/results/asap7/compositor/base/$stage.odb"
gds = "$flow/compositor/results/asap7/compositor/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/compositor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/compositor_shift.sdc"]

# memories with the project's own models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# the hardened tile, from its own run
[[macro]]
name = "compositor_tile"
lef = "$flow/compositor_tile/results/asap7/compositor_tile/base/compositor_tile.lef"
gds = "$flow/compositor_tile/results/asap7/compositor_tile/base/6_final.gds"
lib = { slow = "$flow/compositor_tile/results/asap7/compositor_tile/base/compositor_tile_slow.lib", typical = "$flow/compositor_tile/results/asap7/compositor_tile/base/compositor_tile_typical.lib", fast = "$flow/compositor_tile/results/asap7/compositor_tile/base/compositor_tile_fast.lib" }

# scan ports keep the tester's share of the period outside shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "fabric_rst_n"]
reason = "raw resets from outside the block, each synchronized in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.read_gray", "u_input_fifo.read_pointer[6]", "u_input_fifo.write_gray", "u_input_fifo.write_pointer[6]"]
reason = "the input FIFO's Gray-coded pointers, two stages each (sync_2ff); the Gray code's top bit equals the binary pointer's, and synthesis keeps one register for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.u_reset_control.core_request", "u_input_fifo.u_reset_control.fabric_request", "u_input_fifo.u_reset_control.u_core_request.data_out", "u_input_fifo.u_reset_control.u_fabric_request.data_out", "u_input_fifo.u_reset_control.stream_rst_n[0]"]
reason = "reset handshake levels between the two domains' reset controls: each request is held until the other domain's echo returns, and the core stream reset tells the fabric side when the input may open"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the top's scan_out bits low"

[[allow]]
what = "constant_output"
names = ["out_data[243]", "out_data[244]", "out_data[245]", "out_data[246]", "out_data[247]", "out_data[248]", "out_data[249]", "out_data[250]", "out_data[251]", "out_data[252]", "out_data[253]", "out_data[254]", "out_data[255]"]
reason = "bits 255 to 243 of an output word are zero (Interface, Output stream)"

[[coverage.exclude]]
module = "packet_decoder"
text = ["default: begin"]
reason = "the decoder's state register only ever takes its six named codes, so no input reaches the two unused ones"

# supply bumps on a 43.2 um grid for each rail, each bump a 16 um pad on its M9 strap,
# given as three feed points 6 um apart along the strap
[power]
sources.VDD = [["M9", 10.320, 19.920], ["M9", 10.320, 25.920], ["M9", 10.320, 31.920], ["M9", 53.520, 19.920], ["M9", 53.520, 25.920], ["M9", 53.520, 31.920], ["M9", 96.720, 19.920], ["M9", 96.720, 25.920], ["M9", 96.720, 31.920], ["M9", 139.920, 19.920], ["M9", 139.920, 25.920], ["M9", 139.920, 31.920], ["M9", 183.120, 19.920], ["M9", 183.120, 25.920], ["M9", 183.120, 31.920], ["M9", 226.320, 19.920], ["M9", 226.320, 25.920], ["M9", 226.320, 31.920], ["M9", 269.520, 19.920], ["M9", 269.520, 25.920], ["M9", 269.520, 31.920], ["M9", 10.320, 63.120], ["M9", 10.320, 69.120], ["M9", 10.320, 75.120], ["M9", 53.520, 63.120], ["M9", 53.520, 69.120], ["M9", 53.520, 75.120], ["M9", 96.720, 63.120], ["M9", 96.720, 69.120], ["M9", 96.720, 75.120], ["M9", 139.920, 63.120], ["M9", 139.920, 69.120], ["M9", 139.920, 75.120], ["M9", 183.120, 63.120], ["M9", 183.120, 69.120], ["M9", 183.120, 75.120], ["M9", 226.320, 63.120], ["M9", 226.320, 69.120], ["M9", 226.320, 75.120], ["M9", 269.520, 63.120], ["M9", 269.520, 69.120], ["M9", 269.520, 75.120], ["M9", 10.320, 106.320], ["M9", 10.320, 112.320], ["M9", 10.320, 118.320], ["M9", 53.520, 106.320], ["M9", 53.520, 112.320], ["M9", 53.520, 118.320], ["M9", 96.720, 106.320], ["M9", 96.720, 112.320], ["M9", 96.720, 118.320], ["M9", 139.920, 106.320], ["M9", 139.920, 112.320], ["M9", 139.920, 118.320], ["M9", 183.120, 106.320], ["M9", 183.120, 112.320], ["M9", 183.120, 118.320], ["M9", 226.320, 106.320], ["M9", 226.320, 112.320], ["M9", 226.320, 118.320], ["M9", 269.520, 106.320], ["M9", 269.520, 112.320], ["M9", 269.520, 118.320], ["M9", 10.320, 149.520], ["M9", 10.320, 155.520], ["M9", 10.320, 161.520], ["M9", 53.520, 149.520], ["M9", 53.520, 155.520], ["M9", 53.520, 161.520], ["M9", 96.720, 149.520], ["M9", 96.720, 155.520], ["M9", 96.720, 161.520], ["M9", 139.920, 149.520], ["M9", 139.920, 155.520], ["M9", 139.920, 161.520], ["M9", 183.120, 149.520], ["M9", 183.120, 155.520], ["M9", 183.120, 161.520], ["M9", 226.320, 149.520], ["M9", 226.320, 155.520], ["M9", 226.320, 161.520], ["M9", 269.520, 149.520], ["M9", 269.520, 155.520], ["M9", 269.520, 161.520], ["M9", 10.320, 192.720], ["M9", 10.320, 198.720], ["M9", 10.320, 204.720], ["M9", 53.520, 192.720], ["M9", 53.520, 198.720], ["M9", 53.520, 204.720], ["M9", 96.720, 192.720], ["M9", 96.720, 198.720], ["M9", 96.720, 204.720], ["M9", 139.920, 192.720], ["M9", 139.920, 198.720], ["M9", 139.920, 204.720], ["M9", 183.120, 192.720], ["M9", 183.120, 198.720], ["M9", 183.120, 204.720], ["M9", 226.320, 192.720], ["M9", 226.320, 198.720], ["M9", 226.320, 204.720], ["M9", 269.520, 192.720], ["M9", 269.520, 198.720], ["M9", 269.520, 204.720], ["M9", 10.320, 235.920], ["M9", 10.320, 241.920], ["M9", 10.320, 247.920], ["M9", 53.520, 235.920], ["M9", 53.520, 241.920], ["M9", 53.520, 247.920], ["M9", 96.720, 235.920], ["M9", 96.720, 241.920], ["M9", 96.720, 247.920], ["M9", 139.920, 235.920], ["M9", 139.920, 241.920], ["M9", 139.920, 247.920], ["M9", 183.120, 235.920], ["M9", 183.120, 241.920], ["M9", 183.120, 247.920], ["M9", 226.320, 235.920], ["M9", 226.320, 241.920], ["M9", 226.320, 247.920], ["M9", 269.520, 235.920], ["M9", 269.520, 241.920], ["M9", 269.520, 247.920], ["M9", 10.320, 279.120], ["M9", 10.320, 285.120], ["M9", 10.320, 291.120], ["M9", 53.520, 279.120], ["M9", 53.520, 285.120], ["M9", 53.520, 291.120], ["M9", 96.720, 279.120], ["M9", 96.720, 285.120], ["M9", 96.720, 291.120], ["M9", 139.920, 279.120], ["M9", 139.920, 285.120], ["M9", 139.920, 291.120], ["M9", 183.120, 279.120], ["M9", 183.120, 285.120], ["M9", 183.120, 291.120], ["M9", 226.320, 279.120], ["M9", 226.320, 285.120], ["M9", 226.320, 291.120], ["M9", 269.520, 279.120], ["M9", 269.520, 285.120], ["M9", 269.520, 291.120], ["M9", 10.320, 322.320], ["M9", 10.320, 328.320], ["M9", 10.320, 334.320], ["M9", 53.520, 322.320], ["M9", 53.520, 328.320], ["M9", 53.520, 334.320], ["M9", 96.720, 322.320], ["M9", 96.720, 328.320], ["M9", 96.720, 334.320], ["M9", 139.920, 322.320], ["M9", 139.920, 328.320], ["M9", 139.920, 334.320], ["M9", 183.120, 322.320], ["M9", 183.120, 328.320], ["M9", 183.120, 334.320], ["M9", 226.320, 322.320], ["M9", 226.320, 328.320], ["M9", 226.320, 334.320], ["M9", 269.520, 322.320], ["M9", 269.520, 328.320], ["M9", 269.520, 334.320], ["M9", 10.320, 365.520], ["M9", 10.320, 371.520], ["M9", 10.320, 377.520], ["M9", 53.520, 365.520], ["M9", 53.520, 371.520], ["M9", 53.520, 377.520], ["M9", 96.720, 365.520], ["M9", 96.720, 371.520], ["M9", 96.720, 377.520], ["M9", 139.920, 365.520], ["M9", 139.920, 371.520], ["M9", 139.920, 377.520], ["M9", 183.120, 365.520], ["M9", 183.120, 371.520], ["M9", 183.120, 377.520], ["M9", 226.320, 365.520], ["M9", 226.320, 371.520], ["M9", 226.320, 377.520], ["M9", 269.520, 365.520], ["M9", 269.520, 371.520], ["M9", 269.520, 377.520], ["M9", 10.320, 408.720], ["M9", 10.320, 414.720], ["M9", 10.320, 420.720], ["M9", 53.520, 408.720], ["M9", 53.520, 414.720], ["M9", 53.520, 420.720], ["M9", 96.720, 408.720], ["M9", 96.720, 414.720], ["M9", 96.720, 420.720], ["M9", 139.920, 408.720], ["M9", 139.920, 414.720], ["M9", 139.920, 420.720], ["M9", 183.120, 408.720], ["M9", 183.120, 414.720], ["M9", 183.120, 420.720], ["M9", 226.320, 408.720], ["M9", 226.320, 414.720], ["M9", 226.320, 420.720], ["M9", 269.520, 408.720], ["M9", 269.520, 414.720], ["M9", 269.520, 420.720], ["M9", 10.320, 451.920], ["M9", 10.320, 457.920], ["M9", 10.320, 463.920], ["M9", 53.520, 451.920], ["M9", 53.520, 457.920], ["M9", 53.520, 463.920], ["M9", 96.720, 451.920], ["M9", 96.720, 457.920], ["M9", 96.720, 463.920], ["M9", 139.920, 451.920], ["M9", 139.920, 457.920], ["M9", 139.920, 463.920], ["M9", 183.120, 451.920], ["M9", 183.120, 457.920], ["M9", 183.120, 463.920], ["M9", 226.320, 451.920], ["M9", 226.320, 457.920], ["M9", 226.320, 463.920], ["M9", 269.520, 451.920], ["M9", 269.520, 457.920], ["M9", 269.520, 463.920], ["M9", 10.320, 495.120], ["M9", 10.320, 501.120], ["M9", 10.320, 507.120], ["M9", 53.520, 495.120], ["M9", 53.520, 501.120], ["M9", 53.520, 507.120], ["M9", 96.720, 495.120], ["M9", 96.720, 501.120], ["M9", 96.720, 507.120], ["M9", 139.920, 495.120], ["M9", 139.920, 501.120], ["M9", 139.920, 507.120], ["M9", 183.120, 495.120], ["M9", 183.120, 501.120], ["M9", 183.120, 507.120], ["M9", 226.320, 495.120], ["M9", 226.320, 501.120], ["M9", 226.320, 507.120], ["M9", 269.520, 495.120], ["M9", 269.520, 501.120], ["M9", 269.520, 507.120], ["M9", 10.320, 538.320], ["M9", 10.320, 544.320], ["M9", 10.320, 550.320], ["M9", 53.520, 538.320], ["M9", 53.520, 544.320], ["M9", 53.520, 550.320], ["M9", 96.720, 538.320], ["M9", 96.720, 544.320], ["M9", 96.720, 550.320], ["M9", 139.920, 538.320], ["M9", 139.920, 544.320], ["M9", 139.920, 550.320], ["M9", 183.120, 538.320], ["M9", 183.120, 544.320], ["M9", 183.120, 550.320], ["M9", 226.320, 538.320], ["M9", 226.320, 544.320], ["M9", 226.320, 550.320], ["M9", 269.520, 538.320], ["M9", 269.520, 544.320], ["M9", 269.520, 550.320], ["M9", 10.320, 581.520], ["M9", 10.320, 587.520], ["M9", 10.320, 593.520], ["M9", 53.520, 581.520], ["M9", 53.520, 587.520], ["M9", 53.520, 593.520], ["M9", 96.720, 581.520], ["M9", 96.720, 587.520], ["M9", 96.720, 593.520], ["M9", 139.920, 581.520], ["M9", 139.920, 587.520], ["M9", 139.920, 593.520], ["M9", 183.120, 581.520], ["M9", 183.120, 587.520], ["M9", 183.120, 593.520], ["M9", 226.320, 581.520], ["M9", 226.320, 587.520], ["M9", 226.320, 593.520], ["M9", 269.520, 581.520], ["M9", 269.520, 587.520], ["M9", 269.520, 593.520], ["M9", 10.320, 624.720], ["M9", 10.320, 630.720], ["M9", 10.320, 636.720], ["M9", 53.520, 624.720], ["M9", 53.520, 630.720], ["M9", 53.520, 636.720], ["M9", 96.720, 624.720], ["M9", 96.720, 630.720], ["M9", 96.720, 636.720], ["M9", 139.920, 624.720], ["M9", 139.920, 630.720], ["M9", 139.920, 636.720], ["M9", 183.120, 624.720], ["M9", 183.120, 630.720], ["M9", 183.120, 636.720], ["M9", 226.320, 624.720], ["M9", 226.320, 630.720], ["M9", 226.320, 636.720], ["M9", 269.520, 624.720], ["M9", 269.520, 630.720], ["M9", 269.520, 636.720], ["M9", 10.320, 667.920], ["M9", 10.320, 673.920], ["M9", 10.320, 679.920], ["M9", 53.520, 667.920], ["M9", 53.520, 673.920], ["M9", 53.520, 679.920], ["M9", 96.720, 667.920], ["M9", 96.720, 673.920], ["M9", 96.720, 679.920], ["M9", 139.920, 667.920], ["M9", 139.920, 673.920], ["M9", 139.920, 679.920], ["M9", 183.120, 667.920], ["M9", 183.120, 673.920], ["M9", 183.120, 679.920], ["M9", 226.320, 667.920], ["M9", 226.320, 673.920], ["M9", 226.320, 679.920], ["M9", 269.520, 667.920], ["M9", 269.520, 673.920], ["M9", 269.520, 679.920], ["M9", 10.320, 711.120], ["M9", 10.320, 717.120], ["M9", 10.320, 723.120], ["M9", 53.520, 711.120], ["M9", 53.520, 717.120], ["M9", 53.520, 723.120], ["M9", 96.720, 711.120], ["M9", 96.720, 717.120], ["M9", 96.720, 723.120], ["M9", 139.920, 711.120], ["M9", 139.920, 717.120], ["M9", 139.920, 723.120], ["M9", 183.120, 711.120], ["M9", 183.120, 717.120], ["M9", 183.120, 723.120], ["M9", 226.320, 711.120], ["M9", 226.320, 717.120], ["M9", 226.320, 723.120], ["M9", 269.520, 711.120], ["M9", 269.520, 717.120], ["M9", 269.520, 723.120], ["M9", 10.320, 754.320], ["M9", 10.320, 760.320], ["M9", 10.320, 766.320], ["M9", 53.520, 754.320], ["M9", 53.520, 760.320], ["M9", 53.520, 766.320], ["M9", 96.720, 754.320], ["M9", 96.720, 760.320], ["M9", 96.720, 766.320], ["M9", 139.920, 754.320], ["M9", 139.920, 760.320], ["M9", 139.920, 766.320], ["M9", 183.120, 754.320], ["M9", 183.120, 760.320], ["M9", 183.120, 766.320], ["M9", 226.320, 754.320], ["M9", 226.320, 760.320], ["M9", 226.320, 766.320], ["M9", 269.520, 754.320], ["M9", 269.520, 760.320], ["M9", 269.520, 766.320], ["M9", 10.320, 797.520], ["M9", 10.320, 803.520], ["M9", 10.320, 809.520], ["M9", 53.520, 797.520], ["M9", 53.520, 803.520], ["M9", 53.520, 809.520], ["M9", 96.720, 797.520], ["M9", 96.720, 803.520], ["M9", 96.720, 809.520], ["M9", 139.920, 797.520], ["M9", 139.920, 803.520], ["M9", 139.920, 809.520], ["M9", 183.120, 797.520], ["M9", 183.120, 803.520], ["M9", 183.120, 809.520], ["M9", 226.320, 797.520], ["M9", 226.320, 803.520], ["M9", 226.320, 809.520], ["M9", 269.520, 797.520], ["M9", 269.520, 803.520], ["M9", 269.520, 809.520]]
sources.VSS = [["M9", 8.320, 19.920], ["M9", 8.320, 25.920], ["M9", 8.320, 31.920], ["M9", 51.520, 19.920], ["M9", 51.520, 25.920], ["M9", 51.520, 31.920], ["M9", 94.720, 19.920], ["M9", 94.720, 25.920], ["M9", 94.720, 31.920], ["M9", 137.920, 19.920], ["M9", 137.920, 25.920], ["M9", 137.920, 31.920], ["M9", 181.120, 19.920], ["M9", 181.120, 25.920], ["M9", 181.120, 31.920], ["M9", 224.320, 19.920], ["M9", 224.320, 25.920], ["M9", 224.320, 31.920], ["M9", 267.520, 19.920], ["M9", 267.520, 25.920], ["M9", 267.520, 31.920], ["M9", 8.320, 63.120], ["M9", 8.320, 69.120], ["M9", 8.320, 75.120], ["M9", 51.520, 63.120], ["M9", 51.520, 69.120], ["M9", 51.520, 75.120], ["M9", 94.720, 63.120], ["M9", 94.720, 69.120], ["M9", 94.720, 75.120], ["M9", 137.920, 63.120], ["M9", 137.920, 69.120], ["M9", 137.920, 75.120], ["M9", 181.120, 63.120], ["M9", 181.120, 69.120], ["M9", 181.120, 75.120], ["M9", 224.320, 63.120], ["M9", 224.320, 69.120], ["M9", 224.320, 75.120], ["M9", 267.520, 63.120], ["M9", 267.520, 69.120], ["M9", 267.520, 75.120], ["M9", 8.320, 106.320], ["M9", 8.320, 112.320], ["M9", 8.320, 118.320], ["M9", 51.520, 106.320], ["M9", 51.520, 112.320], ["M9", 51.520, 118.320], ["M9", 94.720, 106.320], ["M9", 94.720, 112.320], ["M9", 94.720, 118.320], ["M9", 137.920, 106.320], ["M9", 137.920, 112.320], ["M9", 137.920, 118.320], ["M9", 181.120, 106.320], ["M9", 181.120, 112.320], ["M9", 181.120, 118.320], ["M9", 224.320, 106.320], ["M9", 224.320, 112.320], ["M9", 224.320, 118.320], ["M9", 267.520, 106.320], ["M9", 267.520, 112.320], ["M9", 267.520, 118.320], ["M9", 8.320, 149.520], ["M9", 8.320, 155.520], ["M9", 8.320, 161.520], ["M9", 51.520, 149.520], ["M9", 51.520, 155.520], ["M9", 51.520, 161.520], ["M9", 94.720, 149.520], ["M9", 94.720, 155.520], ["M9", 94.720, 161.520], ["M9", 137.920, 149.520], ["M9", 137.920, 155.520], ["M9", 137.920, 161.520], ["M9", 181.120, 149.520], ["M9", 181.120, 155.520], ["M9", 181.120, 161.520], ["M9", 224.320, 149.520], ["M9", 224.320, 155.520], ["M9", 224.320, 161.520], ["M9", 267.520, 149.520], ["M9", 267.520, 155.520], ["M9", 267.520, 161.520], ["M9", 8.320, 192.720], ["M9", 8.320, 198.720], ["M9", 8.320, 204.720], ["M9", 51.520, 192.720], ["M9", 51.520, 198.720], ["M9", 51.520, 204.720], ["M9", 94.720, 192.720], ["M9", 94.720, 198.720], ["M9", 94.720, 204.720], ["M9", 137.920, 192.720], ["M9", 137.920, 198.720], ["M9", 137.920, 204.720], ["M9", 181.120, 192.720], ["M9", 181.120, 198.720], ["M9", 181.120, 204.720], ["M9", 224.320, 192.720], ["M9", 224.320, 198.720], ["M9", 224.320, 204.720], ["M9", 267.520, 192.720], ["M9", 267.520, 198.720], ["M9", 267.520, 204.720], ["M9", 8.320, 235.920], ["M9", 8.320, 241.920], ["M9", 8.320, 247.920], ["M9", 51.520, 235.920], ["M9", 51.520, 241.920], ["M9", 51.520, 247.920], ["M9", 94.720, 235.920], ["M9", 94.720, 241.920], ["M9", 94.720, 247.920], ["M9", 137.920, 235.920], ["M9", 137.920, 241.920], ["M9", 137.920, 247.920], ["M9", 181.120, 235.920], ["M9", 181.120, 241.920], ["M9", 181.120, 247.920], ["M9", 224.320, 235.920], ["M9", 224.320, 241.920], ["M9", 224.320, 247.920], ["M9", 267.520, 235.920], ["M9", 267.520, 241.920], ["M9", 267.520, 247.920], ["M9", 8.320, 279.120], ["M9", 8.320, 285.120], ["M9", 8.320, 291.120], ["M9", 51.520, 279.120], ["M9", 51.520, 285.120], ["M9", 51.520, 291.120], ["M9", 94.720, 279.120], ["M9", 94.720, 285.120], ["M9", 94.720, 291.120], ["M9", 137.920, 279.120], ["M9", 137.920, 285.120], ["M9", 137.920, 291.120], ["M9", 181.120, 279.120], ["M9", 181.120, 285.120], ["M9", 181.120, 291.120], ["M9", 224.320, 279.120], ["M9", 224.320, 285.120], ["M9", 224.320, 291.120], ["M9", 267.520, 279.120], ["M9", 267.520, 285.120], ["M9", 267.520, 291.120], ["M9", 8.320, 322.320], ["M9", 8.320, 328.320], ["M9", 8.320, 334.320], ["M9", 51.520, 322.320], ["M9", 51.520, 328.320], ["M9", 51.520, 334.320], ["M9", 94.720, 322.320], ["M9", 94.720, 328.320], ["M9", 94.720, 334.320], ["M9", 137.920, 322.320], ["M9", 137.920, 328.320], ["M9", 137.920, 334.320], ["M9", 181.120, 322.320], ["M9", 181.120, 328.320], ["M9", 181.120, 334.320], ["M9", 224.320, 322.320], ["M9", 224.320, 328.320], ["M9", 224.320, 334.320], ["M9", 267.520, 322.320], ["M9", 267.520, 328.320], ["M9", 267.520, 334.320], ["M9", 8.320, 365.520], ["M9", 8.320, 371.520], ["M9", 8.320, 377.520], ["M9", 51.520, 365.520], ["M9", 51.520, 371.520], ["M9", 51.520, 377.520], ["M9", 94.720, 365.520], ["M9", 94.720, 371.520], ["M9", 94.720, 377.520], ["M9", 137.920, 365.520], ["M9", 137.920, 371.520], ["M9", 137.920, 377.520], ["M9", 181.120, 365.520], ["M9", 181.120, 371.520], ["M9", 181.120, 377.520], ["M9", 224.320, 365.520], ["M9", 224.320, 371.520], ["M9", 224.320, 377.520], ["M9", 267.520, 365.520], ["M9", 267.520, 371.520], ["M9", 267.520, 377.520], ["M9", 8.320, 408.720], ["M9", 8.320, 414.720], ["M9", 8.320, 420.720], ["M9", 51.520, 408.720], ["M9", 51.520, 414.720], ["M9", 51.520, 420.720], ["M9", 94.720, 408.720], ["M9", 94.720, 414.720], ["M9", 94.720, 420.720], ["M9", 137.920, 408.720], ["M9", 137.920, 414.720], ["M9", 137.920, 420.720], ["M9", 181.120, 408.720], ["M9", 181.120, 414.720], ["M9", 181.120, 420.720], ["M9", 224.320, 408.720], ["M9", 224.320, 414.720], ["M9", 224.320, 420.720], ["M9", 267.520, 408.720], ["M9", 267.520, 414.720], ["M9", 267.520, 420.720], ["M9", 8.320, 451.920], ["M9", 8.320, 457.920], ["M9", 8.320, 463.920], ["M9", 51.520, 451.920], ["M9", 51.520, 457.920], ["M9", 51.520, 463.920], ["M9", 94.720, 451.920], ["M9", 94.720, 457.920], ["M9", 94.720, 463.920], ["M9", 137.920, 451.920], ["M9", 137.920, 457.920], ["M9", 137.920, 463.920], ["M9", 181.120, 451.920], ["M9", 181.120, 457.920], ["M9", 181.120, 463.920], ["M9", 224.320, 451.920], ["M9", 224.320, 457.920], ["M9", 224.320, 463.920], ["M9", 267.520, 451.920], ["M9", 267.520, 457.920], ["M9", 267.520, 463.920], ["M9", 8.320, 495.120], ["M9", 8.320, 501.120], ["M9", 8.320, 507.120], ["M9", 51.520, 495.120], ["M9", 51.520, 501.120], ["M9", 51.520, 507.120], ["M9", 94.720, 495.120], ["M9", 94.720, 501.120], ["M9", 94.720, 507.120], ["M9", 137.920, 495.120], ["M9", 137.920, 501.120], ["M9", 137.920, 507.120], ["M9", 181.120, 495.120], ["M9", 181.120, 501.120], ["M9", 181.120, 507.120], ["M9", 224.320, 495.120], ["M9", 224.320, 501.120], ["M9", 224.320, 507.120], ["M9", 267.520, 495.120], ["M9", 267.520, 501.120], ["M9", 267.520, 507.120], ["M9", 8.320, 538.320], ["M9", 8.320, 544.320], ["M9", 8.320, 550.320], ["M9", 51.520, 538.320], ["M9", 51.520, 544.320], ["M9", 51.520, 550.320], ["M9", 94.720, 538.320], ["M9", 94.720, 544.320], ["M9", 94.720, 550.320], ["M9", 137.920, 538.320], ["M9", 137.920, 544.320], ["M9", 137.920, 550.320], ["M9", 181.120, 538.320], ["M9", 181.120, 544.320], ["M9", 181.120, 550.320], ["M9", 224.320, 538.320], ["M9", 224.320, 544.320], ["M9", 224.320, 550.320], ["M9", 267.520, 538.320], ["M9", 267.520, 544.320], ["M9", 267.520, 550.320], ["M9", 8.320, 581.520], ["M9", 8.320, 587.520], ["M9", 8.320, 593.520], ["M9", 51.520, 581.520], ["M9", 51.520, 587.520], ["M9", 51.520, 593.520], ["M9", 94.720, 581.520], ["M9", 94.720, 587.520], ["M9", 94.720, 593.520], ["M9", 137.920, 581.520], ["M9", 137.920, 587.520], ["M9", 137.920, 593.520], ["M9", 181.120, 581.520], ["M9", 181.120, 587.520], ["M9", 181.120, 593.520], ["M9", 224.320, 581.520], ["M9", 224.320, 587.520], ["M9", 224.320, 593.520], ["M9", 267.520, 581.520], ["M9", 267.520, 587.520], ["M9", 267.520, 593.520], ["M9", 8.320, 624.720], ["M9", 8.320, 630.720], ["M9", 8.320, 636.720], ["M9", 51.520, 624.720], ["M9", 51.520, 630.720], ["M9", 51.520, 636.720], ["M9", 94.720, 624.720], ["M9", 94.720, 630.720], ["M9", 94.720, 636.720], ["M9", 137.920, 624.720], ["M9", 137.920, 630.720], ["M9", 137.920, 636.720], ["M9", 181.120, 624.720], ["M9", 181.120, 630.720], ["M9", 181.120, 636.720], ["M9", 224.320, 624.720], ["M9", 224.320, 630.720], ["M9", 224.320, 636.720], ["M9", 267.520, 624.720], ["M9", 267.520, 630.720], ["M9", 267.520, 636.720], ["M9", 8.320, 667.920], ["M9", 8.320, 673.920], ["M9", 8.320, 679.920], ["M9", 51.520, 667.920], ["M9", 51.520, 673.920], ["M9", 51.520, 679.920], ["M9", 94.720, 667.920], ["M9", 94.720, 673.920], ["M9", 94.720, 679.920], ["M9", 137.920, 667.920], ["M9", 137.920, 673.920], ["M9", 137.920, 679.920], ["M9", 181.120, 667.920], ["M9", 181.120, 673.920], ["M9", 181.120, 679.920], ["M9", 224.320, 667.920], ["M9", 224.320, 673.920], ["M9", 224.320, 679.920], ["M9", 267.520, 667.920], ["M9", 267.520, 673.920], ["M9", 267.520, 679.920], ["M9", 8.320, 711.120], ["M9", 8.320, 717.120], ["M9", 8.320, 723.120], ["M9", 51.520, 711.120], ["M9", 51.520, 717.120], ["M9", 51.520, 723.120], ["M9", 94.720, 711.120], ["M9", 94.720, 717.120], ["M9", 94.720, 723.120], ["M9", 137.920, 711.120], ["M9", 137.920, 717.120], ["M9", 137.920, 723.120], ["M9", 181.120, 711.120], ["M9", 181.120, 717.120], ["M9", 181.120, 723.120], ["M9", 224.320, 711.120], ["M9", 224.320, 717.120], ["M9", 224.320, 723.120], ["M9", 267.520, 711.120], ["M9", 267.520, 717.120], ["M9", 267.520, 723.120], ["M9", 8.320, 754.320], ["M9", 8.320, 760.320], ["M9", 8.320, 766.320], ["M9", 51.520, 754.320], ["M9", 51.520, 760.320], ["M9", 51.520, 766.320], ["M9", 94.720, 754.320], ["M9", 94.720, 760.320], ["M9", 94.720, 766.320], ["M9", 137.920, 754.320], ["M9", 137.920, 760.320], ["M9", 137.920, 766.320], ["M9", 181.120, 754.320], ["M9", 181.120, 760.320], ["M9", 181.120, 766.320], ["M9", 224.320, 754.320], ["M9", 224.320, 760.320], ["M9", 224.320, 766.320], ["M9", 267.520, 754.320], ["M9", 267.520, 760.320], ["M9", 267.520, 766.320], ["M9", 8.320, 797.520], ["M9", 8.320, 803.520], ["M9", 8.320, 809.520], ["M9", 51.520, 797.520], ["M9", 51.520, 803.520], ["M9", 51.520, 809.520], ["M9", 94.720, 797.520], ["M9", 94.720, 803.520], ["M9", 94.720, 809.520], ["M9", 137.920, 797.520], ["M9", 137.920, 803.520], ["M9", 137.920, 809.520], ["M9", 181.120, 797.520], ["M9", 181.120, 803.520], ["M9", 181.120, 809.520], ["M9", 224.320, 797.520], ["M9", 224.320, 803.520], ["M9", 224.320, 809.520], ["M9", 267.520, 797.520], ["M9", 267.520, 803.520], ["M9", 267.520, 809.520]]
