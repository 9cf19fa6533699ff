include = "signoff/compositor.limits.toml"
design = "designs/compositor.json"
patience = 4

[files]
synth = "build/flow/compositor/results/asap7/compositor/base/1_2_yosys.v"
odb = "build/flow/compositor/results/asap7/compositor/base/6_final.odb"
gds = "build/flow/compositor/results/asap7/compositor/base/6_final.gds"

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
lef = "build/flow/compositor_tile/results/asap7/compositor_tile/base/compositor_tile.lef"
gds = "build/flow/compositor_tile/results/asap7/compositor_tile/base/6_final.gds"
lib = { slow = "build/flow/compositor_tile/results/asap7/compositor_tile/base/compositor_tile_slow.lib", typical = "build/flow/compositor_tile/results/asap7/compositor_tile/base/compositor_tile_typical.lib", fast = "build/flow/compositor_tile/results/asap7/compositor_tile/base/compositor_tile_fast.lib" }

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout; the RTL ties the top's scan_out bits low"
