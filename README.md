# Reprojection compositor

The headset SoC's multi-layer reprojection compositor. It takes source texel
rows and configuration from the memory fabric on a 512-bit stream, warps up
to four layers of every 32x32 screen tile through each layer's homography,
filters them bilinearly, composites them in depth order with premultiplied
over, and sends eight RGB10 pixels per cycle to the display engine. It is
built on ASAP7 at 1.06 GHz as two levels: `compositor_tile`, a hardened
partition placed eight times in one column, under `compositor`, which holds
the stream input, the feeders, the collector and all 32 SRAMs.

![placed tile](runs/compositor_tile_place.png) ![placed top](runs/compositor_place.png)

The block is **not signed off**. The RTL and both testbenches are complete
and pass, both levels are placed, and the open items below stand in
`signoff/pending`.

## Targets and results

Figures at placement come from the placed database with placement
parasitics and an ideal clock, so they are estimates, and every figure
that involves an SRAM rests on its typical-only view.

| target | specification | measured | run (commit) |
|---|---|---|---|
| core clock, tile, SS | 943 ps, 28 ps uncertainty, 5% derate | slack +41.9 ps at placement | CI tile flow (a1875e7) |
| core clock, top, SS | 943 ps | slack +8.3 ps at placement (-144.7 ps and -329 ps in the first runs) | runs/top_place_3.rst (d83334f) |
| sustained workload | at most 306 cycles per screen tile | 312.2 | bench `test=workload` (b86ea96 on) |
| tile latency | exactly 12 cycles | 12, every result checked | tile bench (bb3f93f on) |
| tile outline | aspect 1.1, 58% | 78.84 x 86.67 um, 1.099, 58.2% | CI tile flow (67ad6c0) |
| top channels | at most 10 um | 8.56 to 8.75 um | runs/top_place_1.rst (225bc45) |
| SLVT share | at most 32% per partition | tile 0%, top 0% | `scripts/check_slvt.tcl` on both placed databases (225bc45) |
| flop fanout | at most 32 sinks | 62 tile and 142 top registers over | `scripts/check_fanout.tcl` (225bc45) |
| tile stage balance | spread under 189 ps | 330 ps at placement | `scripts/stage_table.tcl` (bb3f93f) |
| cells, tile | about 27,000 planned | 27,675 after synthesis | CI tile flow (67ad6c0) |
| cells, top's own | about 18,000 planned, 54,000 allowed | 99,219 after synthesis | CI top synthesis (a1875e7) |
| mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 17 of 20 | CI (a1875e7) |
| mutants, tile | 26 of 30 and 14 of 20 | pass | CI (a1875e7) |
| coverage | 90% of lines and of branches at each level | tile 100% and 100%, top 100% and 99.7% | `signoff --only coverage` on both levels |
| hold at FF, IR drop, power, DRC, LVS | per the limits | not run yet | |

`LAYERS_PER_PASS` is 2: the tile synthesizes to 27,675 cells at two layers
a pass, nearest the 27,000 planned, and about 35,000 at three.

## Open items

- The workload needs 312 cycles per screen tile against 306. The input
  stream binds: 265 beats per four-layer screen tile at 900 MHz. This is a
  conflict between the stated stream width, fabric clock and panel rate.
- The top's own logic is about 99,000 cells against 54,000 allowed. It is
  flop-heavy (about 22,000 flops, each with an inverter, since the scan
  flop has only an inverted output).
- The placed top meets setup (+8.3 ps at placement), but its global
  placement did not reach its routability target: the window broadcast
  overflowed the trunk strip, which is now wider (runs/top_place_3.rst).
- The tile's stages are not balanced within 20% of the period, and wide
  fanout registers are not yet duplicated.
- Clock trees, scan stitching, routing, GDS and the full sign-off run are
  still to come.

## Using the repository

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, OpenROAD and
Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the register copy proofs, bench, mutants and coverage of both levels, four-state simulation, the tile through placement with its floorplan checks, and `signoff --early` on both levels |
| `make tile-place`, `make top-place` | the flow through placement; `-synth`, `-floorplan`, `-cts`, `-route`, `-final` for the other stages |
| `make tile-abstract` | the tile's LEF and Liberty views, one corner a session |
| `python3 model/gen_cases.py` | regenerates every case under `tests/cases` |

`build/` holds every run. Make it a link to a folder outside the checkout
so that a fresh clone starts empty.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` the SRAM models |
| `tb/` | the top and tile testbenches and the four-state bench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | CI and the project's own checks |
| `formal/` | the bindings of the register copy proofs (`scripts/check_copies.sh`) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, arithmetic, unit interfaces, design review, integration notes |
| `runs/` | the runs table and the records of runs |
