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

# supply bumps on a 43.2 um grid for each rail, centred on each M9 strap's length, each bump a
# 16 um pad given as three feed points 6 um apart along the strap (scripts/bump_sources.tcl)
[power]
sources.VDD = [
  ["M9", 10.320, 10.200],
  ["M9", 10.320, 16.200],
  ["M9", 10.320, 22.200],
  ["M9", 10.320, 53.400],
  ["M9", 10.320, 59.400],
  ["M9", 10.320, 65.400],
  ["M9", 10.320, 96.600],
  ["M9", 10.320, 102.600],
  ["M9", 10.320, 108.600],
  ["M9", 10.320, 139.800],
  ["M9", 10.320, 145.800],
  ["M9", 10.320, 151.800],
  ["M9", 10.320, 183.000],
  ["M9", 10.320, 189.000],
  ["M9", 10.320, 195.000],
  ["M9", 10.320, 226.200],
  ["M9", 10.320, 232.200],
  ["M9", 10.320, 238.200],
  ["M9", 10.320, 269.400],
  ["M9", 10.320, 275.400],
  ["M9", 10.320, 281.400],
  ["M9", 10.320, 312.600],
  ["M9", 10.320, 318.600],
  ["M9", 10.320, 324.600],
  ["M9", 10.320, 355.800],
  ["M9", 10.320, 361.800],
  ["M9", 10.320, 367.800],
  ["M9", 10.320, 399.000],
  ["M9", 10.320, 405.000],
  ["M9", 10.320, 411.000],
  ["M9", 10.320, 442.200],
  ["M9", 10.320, 448.200],
  ["M9", 10.320, 454.200],
  ["M9", 10.320, 485.400],
  ["M9", 10.320, 491.400],
  ["M9", 10.320, 497.400],
  ["M9", 10.320, 528.600],
  ["M9", 10.320, 534.600],
  ["M9", 10.320, 540.600],
  ["M9", 10.320, 571.800],
  ["M9", 10.320, 577.800],
  ["M9", 10.320, 583.800],
  ["M9", 10.320, 615.000],
  ["M9", 10.320, 621.000],
  ["M9", 10.320, 627.000],
  ["M9", 10.320, 658.200],
  ["M9", 10.320, 664.200],
  ["M9", 10.320, 670.200],
  ["M9", 10.320, 701.400],
  ["M9", 10.320, 707.400],
  ["M9", 10.320, 713.400],
  ["M9", 10.320, 744.600],
  ["M9", 10.320, 750.600],
  ["M9", 10.320, 756.600],
  ["M9", 10.320, 787.800],
  ["M9", 10.320, 793.800],
  ["M9", 10.320, 799.800],
  ["M9", 53.520, 10.200],
  ["M9", 53.520, 16.200],
  ["M9", 53.520, 22.200],
  ["M9", 53.520, 53.400],
  ["M9", 53.520, 59.400],
  ["M9", 53.520, 65.400],
  ["M9", 53.520, 96.600],
  ["M9", 53.520, 102.600],
  ["M9", 53.520, 108.600],
  ["M9", 53.520, 139.800],
  ["M9", 53.520, 145.800],
  ["M9", 53.520, 151.800],
  ["M9", 53.520, 183.000],
  ["M9", 53.520, 189.000],
  ["M9", 53.520, 195.000],
  ["M9", 53.520, 226.200],
  ["M9", 53.520, 232.200],
  ["M9", 53.520, 238.200],
  ["M9", 53.520, 269.400],
  ["M9", 53.520, 275.400],
  ["M9", 53.520, 281.400],
  ["M9", 53.520, 312.600],
  ["M9", 53.520, 318.600],
  ["M9", 53.520, 324.600],
  ["M9", 53.520, 355.800],
  ["M9", 53.520, 361.800],
  ["M9", 53.520, 367.800],
  ["M9", 53.520, 399.000],
  ["M9", 53.520, 405.000],
  ["M9", 53.520, 411.000],
  ["M9", 53.520, 442.200],
  ["M9", 53.520, 448.200],
  ["M9", 53.520, 454.200],
  ["M9", 53.520, 485.400],
  ["M9", 53.520, 491.400],
  ["M9", 53.520, 497.400],
  ["M9", 53.520, 528.600],
  ["M9", 53.520, 534.600],
  ["M9", 53.520, 540.600],
  ["M9", 53.520, 571.800],
  ["M9", 53.520, 577.800],
  ["M9", 53.520, 583.800],
  ["M9", 53.520, 615.000],
  ["M9", 53.520, 621.000],
  ["M9", 53.520, 627.000],
  ["M9", 53.520, 658.200],
  ["M9", 53.520, 664.200],
  ["M9", 53.520, 670.200],
  ["M9", 53.520, 701.400],
  ["M9", 53.520, 707.400],
  ["M9", 53.520, 713.400],
  ["M9", 53.520, 744.600],
  ["M9", 53.520, 750.600],
  ["M9", 53.520, 756.600],
  ["M9", 53.520, 787.800],
  ["M9", 53.520, 793.800],
  ["M9", 53.520, 799.800],
  ["M9", 96.720, 10.200],
  ["M9", 96.720, 16.200],
  ["M9", 96.720, 22.200],
  ["M9", 96.720, 53.400],
  ["M9", 96.720, 59.400],
  ["M9", 96.720, 65.400],
  ["M9", 96.720, 96.600],
  ["M9", 96.720, 102.600],
  ["M9", 96.720, 108.600],
  ["M9", 96.720, 139.800],
  ["M9", 96.720, 145.800],
  ["M9", 96.720, 151.800],
  ["M9", 96.720, 183.000],
  ["M9", 96.720, 189.000],
  ["M9", 96.720, 195.000],
  ["M9", 96.720, 226.200],
  ["M9", 96.720, 232.200],
  ["M9", 96.720, 238.200],
  ["M9", 96.720, 269.400],
  ["M9", 96.720, 275.400],
  ["M9", 96.720, 281.400],
  ["M9", 96.720, 312.600],
  ["M9", 96.720, 318.600],
  ["M9", 96.720, 324.600],
  ["M9", 96.720, 355.800],
  ["M9", 96.720, 361.800],
  ["M9", 96.720, 367.800],
  ["M9", 96.720, 399.000],
  ["M9", 96.720, 405.000],
  ["M9", 96.720, 411.000],
  ["M9", 96.720, 442.200],
  ["M9", 96.720, 448.200],
  ["M9", 96.720, 454.200],
  ["M9", 96.720, 485.400],
  ["M9", 96.720, 491.400],
  ["M9", 96.720, 497.400],
  ["M9", 96.720, 528.600],
  ["M9", 96.720, 534.600],
  ["M9", 96.720, 540.600],
  ["M9", 96.720, 571.800],
  ["M9", 96.720, 577.800],
  ["M9", 96.720, 583.800],
  ["M9", 96.720, 615.000],
  ["M9", 96.720, 621.000],
  ["M9", 96.720, 627.000],
  ["M9", 96.720, 658.200],
  ["M9", 96.720, 664.200],
  ["M9", 96.720, 670.200],
  ["M9", 96.720, 701.400],
  ["M9", 96.720, 707.400],
  ["M9", 96.720, 713.400],
  ["M9", 96.720, 744.600],
  ["M9", 96.720, 750.600],
  ["M9", 96.720, 756.600],
  ["M9", 96.720, 787.800],
  ["M9", 96.720, 793.800],
  ["M9", 96.720, 799.800],
  ["M9", 139.920, 10.200],
  ["M9", 139.920, 16.200],
  ["M9", 139.920, 22.200],
  ["M9", 139.920, 53.400],
  ["M9", 139.920, 59.400],
  ["M9", 139.920, 65.400],
  ["M9", 139.920, 96.600],
  ["M9", 139.920, 102.600],
  ["M9", 139.920, 108.600],
  ["M9", 139.920, 139.800],
  ["M9", 139.920, 145.800],
  ["M9", 139.920, 151.800],
  ["M9", 139.920, 183.000],
  ["M9", 139.920, 189.000],
  ["M9", 139.920, 195.000],
  ["M9", 139.920, 226.200],
  ["M9", 139.920, 232.200],
  ["M9", 139.920, 238.200],
  ["M9", 139.920, 269.400],
  ["M9", 139.920, 275.400],
  ["M9", 139.920, 281.400],
  ["M9", 139.920, 312.600],
  ["M9", 139.920, 318.600],
  ["M9", 139.920, 324.600],
  ["M9", 139.920, 355.800],
  ["M9", 139.920, 361.800],
  ["M9", 139.920, 367.800],
  ["M9", 139.920, 399.000],
  ["M9", 139.920, 405.000],
  ["M9", 139.920, 411.000],
  ["M9", 139.920, 442.200],
  ["M9", 139.920, 448.200],
  ["M9", 139.920, 454.200],
  ["M9", 139.920, 485.400],
  ["M9", 139.920, 491.400],
  ["M9", 139.920, 497.400],
  ["M9", 139.920, 528.600],
  ["M9", 139.920, 534.600],
  ["M9", 139.920, 540.600],
  ["M9", 139.920, 571.800],
  ["M9", 139.920, 577.800],
  ["M9", 139.920, 583.800],
  ["M9", 139.920, 615.000],
  ["M9", 139.920, 621.000],
  ["M9", 139.920, 627.000],
  ["M9", 139.920, 658.200],
  ["M9", 139.920, 664.200],
  ["M9", 139.920, 670.200],
  ["M9", 139.920, 701.400],
  ["M9", 139.920, 707.400],
  ["M9", 139.920, 713.400],
  ["M9", 139.920, 744.600],
  ["M9", 139.920, 750.600],
  ["M9", 139.920, 756.600],
  ["M9", 139.920, 787.800],
  ["M9", 139.920, 793.800],
  ["M9", 139.920, 799.800],
  ["M9", 183.120, 10.200],
  ["M9", 183.120, 16.200],
  ["M9", 183.120, 22.200],
  ["M9", 183.120, 53.400],
  ["M9", 183.120, 59.400],
  ["M9", 183.120, 65.400],
  ["M9", 183.120, 96.600],
  ["M9", 183.120, 102.600],
  ["M9", 183.120, 108.600],
  ["M9", 183.120, 139.800],
  ["M9", 183.120, 145.800],
  ["M9", 183.120, 151.800],
  ["M9", 183.120, 183.000],
  ["M9", 183.120, 189.000],
  ["M9", 183.120, 195.000],
  ["M9", 183.120, 226.200],
  ["M9", 183.120, 232.200],
  ["M9", 183.120, 238.200],
  ["M9", 183.120, 269.400],
  ["M9", 183.120, 275.400],
  ["M9", 183.120, 281.400],
  ["M9", 183.120, 312.600],
  ["M9", 183.120, 318.600],
  ["M9", 183.120, 324.600],
  ["M9", 183.120, 355.800],
  ["M9", 183.120, 361.800],
  ["M9", 183.120, 367.800],
  ["M9", 183.120, 399.000],
  ["M9", 183.120, 405.000],
  ["M9", 183.120, 411.000],
  ["M9", 183.120, 442.200],
  ["M9", 183.120, 448.200],
  ["M9", 183.120, 454.200],
  ["M9", 183.120, 485.400],
  ["M9", 183.120, 491.400],
  ["M9", 183.120, 497.400],
  ["M9", 183.120, 528.600],
  ["M9", 183.120, 534.600],
  ["M9", 183.120, 540.600],
  ["M9", 183.120, 571.800],
  ["M9", 183.120, 577.800],
  ["M9", 183.120, 583.800],
  ["M9", 183.120, 615.000],
  ["M9", 183.120, 621.000],
  ["M9", 183.120, 627.000],
  ["M9", 183.120, 658.200],
  ["M9", 183.120, 664.200],
  ["M9", 183.120, 670.200],
  ["M9", 183.120, 701.400],
  ["M9", 183.120, 707.400],
  ["M9", 183.120, 713.400],
  ["M9", 183.120, 744.600],
  ["M9", 183.120, 750.600],
  ["M9", 183.120, 756.600],
  ["M9", 183.120, 787.800],
  ["M9", 183.120, 793.800],
  ["M9", 183.120, 799.800],
  ["M9", 226.320, 10.200],
  ["M9", 226.320, 16.200],
  ["M9", 226.320, 22.200],
  ["M9", 226.320, 53.400],
  ["M9", 226.320, 59.400],
  ["M9", 226.320, 65.400],
  ["M9", 226.320, 96.600],
  ["M9", 226.320, 102.600],
  ["M9", 226.320, 108.600],
  ["M9", 226.320, 139.800],
  ["M9", 226.320, 145.800],
  ["M9", 226.320, 151.800],
  ["M9", 226.320, 183.000],
  ["M9", 226.320, 189.000],
  ["M9", 226.320, 195.000],
  ["M9", 226.320, 226.200],
  ["M9", 226.320, 232.200],
  ["M9", 226.320, 238.200],
  ["M9", 226.320, 269.400],
  ["M9", 226.320, 275.400],
  ["M9", 226.320, 281.400],
  ["M9", 226.320, 312.600],
  ["M9", 226.320, 318.600],
  ["M9", 226.320, 324.600],
  ["M9", 226.320, 355.800],
  ["M9", 226.320, 361.800],
  ["M9", 226.320, 367.800],
  ["M9", 226.320, 399.000],
  ["M9", 226.320, 405.000],
  ["M9", 226.320, 411.000],
  ["M9", 226.320, 442.200],
  ["M9", 226.320, 448.200],
  ["M9", 226.320, 454.200],
  ["M9", 226.320, 485.400],
  ["M9", 226.320, 491.400],
  ["M9", 226.320, 497.400],
  ["M9", 226.320, 528.600],
  ["M9", 226.320, 534.600],
  ["M9", 226.320, 540.600],
  ["M9", 226.320, 571.800],
  ["M9", 226.320, 577.800],
  ["M9", 226.320, 583.800],
  ["M9", 226.320, 615.000],
  ["M9", 226.320, 621.000],
  ["M9", 226.320, 627.000],
  ["M9", 226.320, 658.200],
  ["M9", 226.320, 664.200],
  ["M9", 226.320, 670.200],
  ["M9", 226.320, 701.400],
  ["M9", 226.320, 707.400],
  ["M9", 226.320, 713.400],
  ["M9", 226.320, 744.600],
  ["M9", 226.320, 750.600],
  ["M9", 226.320, 756.600],
  ["M9", 226.320, 787.800],
  ["M9", 226.320, 793.800],
  ["M9", 226.320, 799.800],
  ["M9", 269.520, 10.200],
  ["M9", 269.520, 16.200],
  ["M9", 269.520, 22.200],
  ["M9", 269.520, 53.400],
  ["M9", 269.520, 59.400],
  ["M9", 269.520, 65.400],
  ["M9", 269.520, 96.600],
  ["M9", 269.520, 102.600],
  ["M9", 269.520, 108.600],
  ["M9", 269.520, 139.800],
  ["M9", 269.520, 145.800],
  ["M9", 269.520, 151.800],
  ["M9", 269.520, 183.000],
  ["M9", 269.520, 189.000],
  ["M9", 269.520, 195.000],
  ["M9", 269.520, 226.200],
  ["M9", 269.520, 232.200],
  ["M9", 269.520, 238.200],
  ["M9", 269.520, 269.400],
  ["M9", 269.520, 275.400],
  ["M9", 269.520, 281.400],
  ["M9", 269.520, 312.600],
  ["M9", 269.520, 318.600],
  ["M9", 269.520, 324.600],
  ["M9", 269.520, 355.800],
  ["M9", 269.520, 361.800],
  ["M9", 269.520, 367.800],
  ["M9", 269.520, 399.000],
  ["M9", 269.520, 405.000],
  ["M9", 269.520, 411.000],
  ["M9", 269.520, 442.200],
  ["M9", 269.520, 448.200],
  ["M9", 269.520, 454.200],
  ["M9", 269.520, 485.400],
  ["M9", 269.520, 491.400],
  ["M9", 269.520, 497.400],
  ["M9", 269.520, 528.600],
  ["M9", 269.520, 534.600],
  ["M9", 269.520, 540.600],
  ["M9", 269.520, 571.800],
  ["M9", 269.520, 577.800],
  ["M9", 269.520, 583.800],
  ["M9", 269.520, 615.000],
  ["M9", 269.520, 621.000],
  ["M9", 269.520, 627.000],
  ["M9", 269.520, 658.200],
  ["M9", 269.520, 664.200],
  ["M9", 269.520, 670.200],
  ["M9", 269.520, 701.400],
  ["M9", 269.520, 707.400],
  ["M9", 269.520, 713.400],
  ["M9", 269.520, 744.600],
  ["M9", 269.520, 750.600],
  ["M9", 269.520, 756.600],
  ["M9", 269.520, 787.800],
  ["M9", 269.520, 793.800],
  ["M9", 269.520, 799.800],
]
sources.VSS = [
  ["M9", 8.320, 10.200],
  ["M9", 8.320, 16.200],
  ["M9", 8.320, 22.200],
  ["M9", 8.320, 53.400],
  ["M9", 8.320, 59.400],
  ["M9", 8.320, 65.400],
  ["M9", 8.320, 96.600],
  ["M9", 8.320, 102.600],
  ["M9", 8.320, 108.600],
  ["M9", 8.320, 139.800],
  ["M9", 8.320, 145.800],
  ["M9", 8.320, 151.800],
  ["M9", 8.320, 183.000],
  ["M9", 8.320, 189.000],
  ["M9", 8.320, 195.000],
  ["M9", 8.320, 226.200],
  ["M9", 8.320, 232.200],
  ["M9", 8.320, 238.200],
  ["M9", 8.320, 269.400],
  ["M9", 8.320, 275.400],
  ["M9", 8.320, 281.400],
  ["M9", 8.320, 312.600],
  ["M9", 8.320, 318.600],
  ["M9", 8.320, 324.600],
  ["M9", 8.320, 355.800],
  ["M9", 8.320, 361.800],
  ["M9", 8.320, 367.800],
  ["M9", 8.320, 399.000],
  ["M9", 8.320, 405.000],
  ["M9", 8.320, 411.000],
  ["M9", 8.320, 442.200],
  ["M9", 8.320, 448.200],
  ["M9", 8.320, 454.200],
  ["M9", 8.320, 485.400],
  ["M9", 8.320, 491.400],
  ["M9", 8.320, 497.400],
  ["M9", 8.320, 528.600],
  ["M9", 8.320, 534.600],
  ["M9", 8.320, 540.600],
  ["M9", 8.320, 571.800],
  ["M9", 8.320, 577.800],
  ["M9", 8.320, 583.800],
  ["M9", 8.320, 615.000],
  ["M9", 8.320, 621.000],
  ["M9", 8.320, 627.000],
  ["M9", 8.320, 658.200],
  ["M9", 8.320, 664.200],
  ["M9", 8.320, 670.200],
  ["M9", 8.320, 701.400],
  ["M9", 8.320, 707.400],
  ["M9", 8.320, 713.400],
  ["M9", 8.320, 744.600],
  ["M9", 8.320, 750.600],
  ["M9", 8.320, 756.600],
  ["M9", 8.320, 787.800],
  ["M9", 8.320, 793.800],
  ["M9", 8.320, 799.800],
  ["M9", 51.520, 10.200],
  ["M9", 51.520, 16.200],
  ["M9", 51.520, 22.200],
  ["M9", 51.520, 53.400],
  ["M9", 51.520, 59.400],
  ["M9", 51.520, 65.400],
  ["M9", 51.520, 96.600],
  ["M9", 51.520, 102.600],
  ["M9", 51.520, 108.600],
  ["M9", 51.520, 139.800],
  ["M9", 51.520, 145.800],
  ["M9", 51.520, 151.800],
  ["M9", 51.520, 183.000],
  ["M9", 51.520, 189.000],
  ["M9", 51.520, 195.000],
  ["M9", 51.520, 226.200],
  ["M9", 51.520, 232.200],
  ["M9", 51.520, 238.200],
  ["M9", 51.520, 269.400],
  ["M9", 51.520, 275.400],
  ["M9", 51.520, 281.400],
  ["M9", 51.520, 312.600],
  ["M9", 51.520, 318.600],
  ["M9", 51.520, 324.600],
  ["M9", 51.520, 355.800],
  ["M9", 51.520, 361.800],
  ["M9", 51.520, 367.800],
  ["M9", 51.520, 399.000],
  ["M9", 51.520, 405.000],
  ["M9", 51.520, 411.000],
  ["M9", 51.520, 442.200],
  ["M9", 51.520, 448.200],
  ["M9", 51.520, 454.200],
  ["M9", 51.520, 485.400],
  ["M9", 51.520, 491.400],
  ["M9", 51.520, 497.400],
  ["M9", 51.520, 528.600],
  ["M9", 51.520, 534.600],
  ["M9", 51.520, 540.600],
  ["M9", 51.520, 571.800],
  ["M9", 51.520, 577.800],
  ["M9", 51.520, 583.800],
  ["M9", 51.520, 615.000],
  ["M9", 51.520, 621.000],
  ["M9", 51.520, 627.000],
  ["M9", 51.520, 658.200],
  ["M9", 51.520, 664.200],
  ["M9", 51.520, 670.200],
  ["M9", 51.520, 701.400],
  ["M9", 51.520, 707.400],
  ["M9", 51.520, 713.400],
  ["M9", 51.520, 744.600],
  ["M9", 51.520, 750.600],
  ["M9", 51.520, 756.600],
  ["M9", 51.520, 787.800],
  ["M9", 51.520, 793.800],
  ["M9", 51.520, 799.800],
  ["M9", 94.720, 10.200],
  ["M9", 94.720, 16.200],
  ["M9", 94.720, 22.200],
  ["M9", 94.720, 53.400],
  ["M9", 94.720, 59.400],
  ["M9", 94.720, 65.400],
  ["M9", 94.720, 96.600],
  ["M9", 94.720, 102.600],
  ["M9", 94.720, 108.600],
  ["M9", 94.720, 139.800],
  ["M9", 94.720, 145.800],
  ["M9", 94.720, 151.800],
  ["M9", 94.720, 183.000],
  ["M9", 94.720, 189.000],
  ["M9", 94.720, 195.000],
  ["M9", 94.720, 226.200],
  ["M9", 94.720, 232.200],
  ["M9", 94.720, 238.200],
  ["M9", 94.720, 269.400],
  ["M9", 94.720, 275.400],
  ["M9", 94.720, 281.400],
  ["M9", 94.720, 312.600],
  ["M9", 94.720, 318.600],
  ["M9", 94.720, 324.600],
  ["M9", 94.720, 355.800],
  ["M9", 94.720, 361.800],
  ["M9", 94.720, 367.800],
  ["M9", 94.720, 399.000],
  ["M9", 94.720, 405.000],
  ["M9", 94.720, 411.000],
  ["M9", 94.720, 442.200],
  ["M9", 94.720, 448.200],
  ["M9", 94.720, 454.200],
  ["M9", 94.720, 485.400],
  ["M9", 94.720, 491.400],
  ["M9", 94.720, 497.400],
  ["M9", 94.720, 528.600],
  ["M9", 94.720, 534.600],
  ["M9", 94.720, 540.600],
  ["M9", 94.720, 571.800],
  ["M9", 94.720, 577.800],
  ["M9", 94.720, 583.800],
  ["M9", 94.720, 615.000],
  ["M9", 94.720, 621.000],
  ["M9", 94.720, 627.000],
  ["M9", 94.720, 658.200],
  ["M9", 94.720, 664.200],
  ["M9", 94.720, 670.200],
  ["M9", 94.720, 701.400],
  ["M9", 94.720, 707.400],
  ["M9", 94.720, 713.400],
  ["M9", 94.720, 744.600],
  ["M9", 94.720, 750.600],
  ["M9", 94.720, 756.600],
  ["M9", 94.720, 787.800],
  ["M9", 94.720, 793.800],
  ["M9", 94.720, 799.800],
  ["M9", 137.920, 10.200],
  ["M9", 137.920, 16.200],
  ["M9", 137.920, 22.200],
  ["M9", 137.920, 53.400],
  ["M9", 137.920, 59.400],
  ["M9", 137.920, 65.400],
  ["M9", 137.920, 96.600],
  ["M9", 137.920, 102.600],
  ["M9", 137.920, 108.600],
  ["M9", 137.920, 139.800],
  ["M9", 137.920, 145.800],
  ["M9", 137.920, 151.800],
  ["M9", 137.920, 183.000],
  ["M9", 137.920, 189.000],
  ["M9", 137.920, 195.000],
  ["M9", 137.920, 226.200],
  ["M9", 137.920, 232.200],
  ["M9", 137.920, 238.200],
  ["M9", 137.920, 269.400],
  ["M9", 137.920, 275.400],
  ["M9", 137.920, 281.400],
  ["M9", 137.920, 312.600],
  ["M9", 137.920, 318.600],
  ["M9", 137.920, 324.600],
  ["M9", 137.920, 355.800],
  ["M9", 137.920, 361.800],
  ["M9", 137.920, 367.800],
  ["M9", 137.920, 399.000],
  ["M9", 137.920, 405.000],
  ["M9", 137.920, 411.000],
  ["M9", 137.920, 442.200],
  ["M9", 137.920, 448.200],
  ["M9", 137.920, 454.200],
  ["M9", 137.920, 485.400],
  ["M9", 137.920, 491.400],
  ["M9", 137.920, 497.400],
  ["M9", 137.920, 528.600],
  ["M9", 137.920, 534.600],
  ["M9", 137.920, 540.600],
  ["M9", 137.920, 571.800],
  ["M9", 137.920, 577.800],
  ["M9", 137.920, 583.800],
  ["M9", 137.920, 615.000],
  ["M9", 137.920, 621.000],
  ["M9", 137.920, 627.000],
  ["M9", 137.920, 658.200],
  ["M9", 137.920, 664.200],
  ["M9", 137.920, 670.200],
  ["M9", 137.920, 701.400],
  ["M9", 137.920, 707.400],
  ["M9", 137.920, 713.400],
  ["M9", 137.920, 744.600],
  ["M9", 137.920, 750.600],
  ["M9", 137.920, 756.600],
  ["M9", 137.920, 787.800],
  ["M9", 137.920, 793.800],
  ["M9", 137.920, 799.800],
  ["M9", 181.120, 10.200],
  ["M9", 181.120, 16.200],
  ["M9", 181.120, 22.200],
  ["M9", 181.120, 53.400],
  ["M9", 181.120, 59.400],
  ["M9", 181.120, 65.400],
  ["M9", 181.120, 96.600],
  ["M9", 181.120, 102.600],
  ["M9", 181.120, 108.600],
  ["M9", 181.120, 139.800],
  ["M9", 181.120, 145.800],
  ["M9", 181.120, 151.800],
  ["M9", 181.120, 183.000],
  ["M9", 181.120, 189.000],
  ["M9", 181.120, 195.000],
  ["M9", 181.120, 226.200],
  ["M9", 181.120, 232.200],
  ["M9", 181.120, 238.200],
  ["M9", 181.120, 269.400],
  ["M9", 181.120, 275.400],
  ["M9", 181.120, 281.400],
  ["M9", 181.120, 312.600],
  ["M9", 181.120, 318.600],
  ["M9", 181.120, 324.600],
  ["M9", 181.120, 355.800],
  ["M9", 181.120, 361.800],
  ["M9", 181.120, 367.800],
  ["M9", 181.120, 399.000],
  ["M9", 181.120, 405.000],
  ["M9", 181.120, 411.000],
  ["M9", 181.120, 442.200],
  ["M9", 181.120, 448.200],
  ["M9", 181.120, 454.200],
  ["M9", 181.120, 485.400],
  ["M9", 181.120, 491.400],
  ["M9", 181.120, 497.400],
  ["M9", 181.120, 528.600],
  ["M9", 181.120, 534.600],
  ["M9", 181.120, 540.600],
  ["M9", 181.120, 571.800],
  ["M9", 181.120, 577.800],
  ["M9", 181.120, 583.800],
  ["M9", 181.120, 615.000],
  ["M9", 181.120, 621.000],
  ["M9", 181.120, 627.000],
  ["M9", 181.120, 658.200],
  ["M9", 181.120, 664.200],
  ["M9", 181.120, 670.200],
  ["M9", 181.120, 701.400],
  ["M9", 181.120, 707.400],
  ["M9", 181.120, 713.400],
  ["M9", 181.120, 744.600],
  ["M9", 181.120, 750.600],
  ["M9", 181.120, 756.600],
  ["M9", 181.120, 787.800],
  ["M9", 181.120, 793.800],
  ["M9", 181.120, 799.800],
  ["M9", 224.320, 10.200],
  ["M9", 224.320, 16.200],
  ["M9", 224.320, 22.200],
  ["M9", 224.320, 53.400],
  ["M9", 224.320, 59.400],
  ["M9", 224.320, 65.400],
  ["M9", 224.320, 96.600],
  ["M9", 224.320, 102.600],
  ["M9", 224.320, 108.600],
  ["M9", 224.320, 139.800],
  ["M9", 224.320, 145.800],
  ["M9", 224.320, 151.800],
  ["M9", 224.320, 183.000],
  ["M9", 224.320, 189.000],
  ["M9", 224.320, 195.000],
  ["M9", 224.320, 226.200],
  ["M9", 224.320, 232.200],
  ["M9", 224.320, 238.200],
  ["M9", 224.320, 269.400],
  ["M9", 224.320, 275.400],
  ["M9", 224.320, 281.400],
  ["M9", 224.320, 312.600],
  ["M9", 224.320, 318.600],
  ["M9", 224.320, 324.600],
  ["M9", 224.320, 355.800],
  ["M9", 224.320, 361.800],
  ["M9", 224.320, 367.800],
  ["M9", 224.320, 399.000],
  ["M9", 224.320, 405.000],
  ["M9", 224.320, 411.000],
  ["M9", 224.320, 442.200],
  ["M9", 224.320, 448.200],
  ["M9", 224.320, 454.200],
  ["M9", 224.320, 485.400],
  ["M9", 224.320, 491.400],
  ["M9", 224.320, 497.400],
  ["M9", 224.320, 528.600],
  ["M9", 224.320, 534.600],
  ["M9", 224.320, 540.600],
  ["M9", 224.320, 571.800],
  ["M9", 224.320, 577.800],
  ["M9", 224.320, 583.800],
  ["M9", 224.320, 615.000],
  ["M9", 224.320, 621.000],
  ["M9", 224.320, 627.000],
  ["M9", 224.320, 658.200],
  ["M9", 224.320, 664.200],
  ["M9", 224.320, 670.200],
  ["M9", 224.320, 701.400],
  ["M9", 224.320, 707.400],
  ["M9", 224.320, 713.400],
  ["M9", 224.320, 744.600],
  ["M9", 224.320, 750.600],
  ["M9", 224.320, 756.600],
  ["M9", 224.320, 787.800],
  ["M9", 224.320, 793.800],
  ["M9", 224.320, 799.800],
  ["M9", 267.520, 10.200],
  ["M9", 267.520, 16.200],
  ["M9", 267.520, 22.200],
  ["M9", 267.520, 53.400],
  ["M9", 267.520, 59.400],
  ["M9", 267.520, 65.400],
  ["M9", 267.520, 96.600],
  ["M9", 267.520, 102.600],
  ["M9", 267.520, 108.600],
  ["M9", 267.520, 139.800],
  ["M9", 267.520, 145.800],
  ["M9", 267.520, 151.800],
  ["M9", 267.520, 183.000],
  ["M9", 267.520, 189.000],
  ["M9", 267.520, 195.000],
  ["M9", 267.520, 226.200],
  ["M9", 267.520, 232.200],
  ["M9", 267.520, 238.200],
  ["M9", 267.520, 269.400],
  ["M9", 267.520, 275.400],
  ["M9", 267.520, 281.400],
  ["M9", 267.520, 312.600],
  ["M9", 267.520, 318.600],
  ["M9", 267.520, 324.600],
  ["M9", 267.520, 355.800],
  ["M9", 267.520, 361.800],
  ["M9", 267.520, 367.800],
  ["M9", 267.520, 399.000],
  ["M9", 267.520, 405.000],
  ["M9", 267.520, 411.000],
  ["M9", 267.520, 442.200],
  ["M9", 267.520, 448.200],
  ["M9", 267.520, 454.200],
  ["M9", 267.520, 485.400],
  ["M9", 267.520, 491.400],
  ["M9", 267.520, 497.400],
  ["M9", 267.520, 528.600],
  ["M9", 267.520, 534.600],
  ["M9", 267.520, 540.600],
  ["M9", 267.520, 571.800],
  ["M9", 267.520, 577.800],
  ["M9", 267.520, 583.800],
  ["M9", 267.520, 615.000],
  ["M9", 267.520, 621.000],
  ["M9", 267.520, 627.000],
  ["M9", 267.520, 658.200],
  ["M9", 267.520, 664.200],
  ["M9", 267.520, 670.200],
  ["M9", 267.520, 701.400],
  ["M9", 267.520, 707.400],
  ["M9", 267.520, 713.400],
  ["M9", 267.520, 744.600],
  ["M9", 267.520, 750.600],
  ["M9", 267.520, 756.600],
  ["M9", 267.520, 787.800],
  ["M9", 267.520, 793.800],
  ["M9", 267.520, 799.800],
]
