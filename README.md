# Reprojection compositor

The headset SoC's multi-layer reprojection compositor. It takes source texel
rows and configuration from the memory fabric on a 512-bit stream, warps up
to four layers of every 32x32 screen tile through each layer's homography,
filters them bilinearly, composites them in depth order with premultiplied
over, and sends eight RGB10 pixels per cycle to the display engine. It is
built on ASAP7 at 1.06 GHz as two levels: `compositor_tile`, a hardened
partition placed eight times in one column, under `compositor`, which holds
the stream input, the feeders, the collector and all 32 SRAMs.

![routed top, make signoff at e064fad (runs/signoff_run_2.rst)](runs/compositor_route_2.png)

## Status

The block is **not signed off**. The last complete account is `make
signoff` from a clean checkout of commit e064fad (runs/signoff_run_1.rst,
runs/signoff_run_2.rst): both levels to GDS, both sign-off runs and the
project's own checks. The tile gave SIGNOFF PASS and the top SIGNOFF FAIL.
The table below is that run.

The design has changed since, to close the misses at their causes:

- the tile's stages rebalanced (order settled in the compare stage, the
  two over steps as carry-save rows over five stages) and its copies sized
  for the scan link;
- the top's register copies and clock-gate enables sized for the fanout
  limit, counting the scan link and the tree's gate copies;
- one set of feed launch registers per tile, fenced at that tile's west
  edge;
- the planned clock spine down the trunk strip;
- a power-only M8 and M9 mesh at 5.4 um with bumps on a 43.2 um array;
- the route ECO as a stage of `make signoff`, and `make handoff`.

The RTL froze at commit 6e3f9f7; each RTL change since names the report
that called for it in its commit message.

The rebalanced tile has been routed and signed off on its own: `make
signoff`'s tile steps in a clean clone of commit 8484a71 and a whole
`signoff run` give SIGNOFF PASS with 28 checks (setup +15.5 ps, hold
+2.5 ps at FF, drop 0.55%), and its stage spread is 148.6 ps against
189 ps (runs/tile_route_4.rst, `doc/stage_table.rst`). The top with all of these changes has
been taken by `make signoff` of commit 70e4bed through placement and the
tree step, and by hand through global route after the fix of commit
932908c (runs/signoff_run_3.rst): setup +44.5 ps at placement, no slew
or capacitance miss; at the tree step setup -4.3 ps at SS and hold
-6.9 ps at FF on placement parasitics, every port register within 25 ps
of the mean, no flop over 32 sinks, but 44 flip-flop clock pins over the
60 ps clock slew limit at TT (worst 84.5 ps); at global route no overflow, and after the repair
setup -9.3 ps at SS and hold -2.1 ps at FF on global routes. It has not been
routed in detail or signed off.

Every open item stands in `signoff/pending` with its figure.

## Targets and results

From the `make signoff` run of commit e064fad unless a row says otherwise.
Sign-off figures are at the corner named, with extracted parasitics and 5%
derate. Every figure that involves an SRAM rests on its typical-only view,
so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS: setup +28.9 ps (func, SS), hold +4.4 ps SS and +3.0 ps FF, drop 0.50%, 0 DRC markers | runs/signoff_run_1.rst; the same on a rebuild of e24f498 under the present limits (runs table, tile 6) |
| sign-off, top | SIGNOFF PASS | FAIL: 22 checks pass (DRC, LVS, routing, levels among them); slack, electrical, clocks, ir, size and goals open | runs/signoff_run_2.rst |
| setup, top | 943 ps at SS | -27.5 ps func SS (14 endpoints); flat across both levels -195.1 ps | runs/signoff_run_2.rst |
| hold, top | SS and FF | -6.1 ps at FF (44 endpoints) | runs/signoff_run_2.rst |
| slew, top | 320 ps at SS | 1,267 pins over, on the feed nets to the tiles | runs/signoff_run_2.rst |
| port register skew | within 47.15 ps of the mean | 58.6 ps at SS | runs/signoff_run_2.rst |
| clock slew | 60 ps at TT | 72 ps on 74 register clock pins | runs/signoff_run_2.rst |
| IR drop | tile 0.7%, top 2.3% | tile 0.50%; top 6.59% VDD, 6.89% VSS | runs/signoff_run_2.rst |
| tile stage balance | spread under 189 ps | 390.8 ps routed | runs/signoff_run_1.rst |
| flop fanout | at most 32 sinks | tile 36 flops at 33; top 816 over, worst 130 | runs/signoff_run_2.rst |
| tile outline | die area at most 7,500 um2 (goal), 58% | 82.134 x 90.45 um (7,429 um2), 58.1% | runs/signoff_run_1.rst |
| SLVT share | at most 32% per partition | tile 0.4%, top 0.7% | runs/signoff_run_2.rst |
| cells, top's own | 200,000 planned, at most 300,000 | 87,318 routed, buffers and ties aside | runs/signoff_run_2.rst |
| power, workload | | tile 19.9 mW, top 579.8 mW | runs/signoff_run_2.rst |
| sustained workload | at most 306 cycles per screen tile | 312.2 | bench `test=workload` |
| tile latency | exactly 12 cycles | 12, every result checked | tile bench |
| scan chains | every chain shifts | 40 chains: 32 x 978, 6 x 4,223, 2 x 809 flops | `make scan-shift-top` in runs/signoff_run_2.rst |

The workload figure is a conflict between the stated stream width, fabric
clock and panel rate: 265 beats per four-layer screen tile at 900 MHz take
312 core cycles against 306 (doc/specification.rst, Throughput and
budgets).

## Using the repository

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, OpenROAD,
KLayout's Python module and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the register copy proofs, bench, mutants and coverage of both levels, four-state simulation, the tile through placement, and `signoff --early` on both levels |
| `make signoff` | every level to GDS with the top's route ECO, `signoff run` at each level, the project's own checks and the hand-off views (hours); it keeps every step whose stamp still matches; `make signoff-plan` lists what it would run |
| `make handoff` | the hand-off views and their manifest in `build/handoff`, from both levels' final databases and sign-off's parasitics |
| `make stage-table` | the tile's per-stage timing table, `doc/stage_table.rst`, from the routed tile |
| `make tile-place`, `make top-place` | the flow through placement; `-synth`, `-floorplan`, `-cts`, `-grt`, `-route`, `-final` for the other stages |
| `make tile-do-STEP`, `make top-do-STEP` | one flow step from the saved database before it |
| `make tile-abstract` | the tile's LEF and Liberty views, one corner a session (`TILE_STAGE=6_final` for the routed tile) |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain of the final netlists |
| `make flat-timing` | both levels' routed netlists and parasitics in one timing run |
| `python3 model/gen_cases.py` | regenerates every case under `tests/cases` |

`build/` holds every run. Make it a link to a folder outside the checkout,
so that a fresh clone starts empty. Each stage of the flow and each
`signoff run` writes a stamp beside its results, a digest of the files it
reads and of the stamp before it, and a run keeps every step whose stamp
still matches. File dates play no part.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `rtl/models/` the SRAM models |
| `tb/` | the top and tile testbenches and the four-state bench |
| `model/` | the reference model and the case generator |
| `tests/cases/` | generated stimulus and expected results |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | CI, `make signoff`, `make handoff` and the project's own checks |
| `formal/` | the bindings of the register copy proofs |
| `signoff/` | sign-off configurations, the limits and the pending list |
| `doc/` | specification, interface, arithmetic, microarchitecture, design review, integration notes |
| `runs/` | the runs table, run records and pictures; `runs/signoff.csv` holds the figures that sign-off's record check compares |
