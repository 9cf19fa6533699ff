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

The design has changed since, to close the misses at their causes: the
tile's stages rebalanced and its copies sized for the scan link, the
top's register copies and clock-gate enables sized for the fanout limit,
one set of feed launch registers per tile at its west edge, the planned
clock spine with leaf buffers for far clock pins, a power-only M8 and M9
mesh with bumps on a 43.2 um array, timing views written with undriven
ports, the route ECO as a stage of `make signoff`, and `make handoff`.
The RTL froze at commit 6e3f9f7; each RTL change since names the report
that called for it in its commit message.

`make signoff` of commit 843b746 in a clean clone (runs/signoff_run_4.rst)
rebuilt the tile, which gives SIGNOFF PASS with 28 checks (stage spread
148.6 ps against 189 ps, runs/tile_route_4.rst), and took the top
through the detailed route with 0 violations: setup +52.6 ps at
placement; at the tree step no clock pin over 60 ps at TT and every port
register within 28 ps of the mean; at global route no overflow and setup
-11.1 ps at SS. Routed and extracted, the top read setup -58.1 ps at SS
and hold -28.2 ps at FF before the route ECO. Judged in partial sign-off
runs on a scratch copy of that route, the size and clocks checks pass
(port registers within 45.3 ps of the mean, clock slew 51.1 ps at TT), 7
pins miss slew at SS, and with the bump array two strap pitches west
the drop is 2.21% on VDD and 2.17% on VSS (runs/top_ir_4.rst).

The route ECO stage runs its repair, detailed route and check in
sessions of its own. Its first run on that route repaired setup and hold
in memory (+10.2 ps and +10.0 ps) and lost them in the reroute (setup
-538.0 ps), since its slew repair took the `HB1xp67` delay cells as wire
buffers (runs/top_eco_3.rst). The delay cells now serve the hold repair
only, and only changed nets get new global routes. That version has
not yet given a routed result, so the top has no repaired route and no
sign-off run of the present design.

`make signoff` of commit aafd781 in a clean clone (runs/signoff_run_5.rst)
gave the tile SIGNOFF PASS again with the same figures, and the top the
same results to global route as commit 843b746's build and a detailed
route with 0 violations. On this machine each step took 1.7 to 2.9 times
as long (the detailed route 3 h 6 min, 2.9 times), so `make signoff` end to end
needs more than one working session; that run stopped in the route ECO
stage.

Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures name their run. Sign-off figures are at the corner named, with
extracted parasitics and 5% derate. "Before the ECO" is the routed top of
make signoff's build of commit 843b746, judged by partial sign-off runs
(runs/signoff_run_4.rst). Every figure that involves an SRAM rests on its
typical-only view, so it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 28 checks: setup +15.5 ps (func, SS), hold +2.5 ps at FF, drop 0.55%, 0 DRC markers | make signoff of 843b746 (runs/signoff_run_4.rst), the same tile as runs/tile_route_4.rst; again in make signoff of aafd781 with the same figures, 27 checks passing and 7 N/A, the lock comparison among them since that clone had no specification lock beside it (runs/signoff_run_5.rst) |
| sign-off, top | SIGNOFF PASS | not run on the present top; FAIL on e064fad's | runs/signoff_run_2.rst |
| setup, top | 943 ps at SS | -58.1 ps func SS before the ECO (77 endpoints); +10.2 ps after the ECO's repair; -538.0 ps after its first reroute (the ECO's own check, OpenRCX parasitics), whose cause is fixed and not yet run again | runs/signoff_run_4.rst, runs/top_eco_3.rst |
| hold, top | SS and FF | -27.3 ps SS, -26.0 ps FF before the ECO (30 endpoints at FF); +10.0 ps after the ECO's repair; -12.9 ps FF after its first reroute (the ECO's own check) | runs/signoff_run_4.rst, runs/top_eco_3.rst |
| slew, top | 320 ps at SS | 7 pins over before the ECO, worst 415.7 ps; 0 after the ECO's repair, 2,542 after its first reroute (the ECO's own check) | runs/signoff_run_4.rst, runs/top_eco_3.rst |
| port register skew | within 47.15 ps of the mean | 45.3 ps before the ECO (clocks check passes) | runs/signoff_run_4.rst |
| clock slew | 60 ps at TT | 51.1 ps worst before the ECO | runs/signoff_run_4.rst |
| IR drop | tile 0.7%, top 2.3% | tile 0.55%; top 2.21% VDD and 2.17% VSS before the ECO, bump array two strap pitches west (ir passes) | runs/signoff_run_4.rst, runs/top_ir_4.rst |
| tile stage balance | spread under 189 ps | 148.6 ps routed | runs/tile_route_4.rst |
| flop fanout | at most 32 sinks | tile 30; top 32 routed before the ECO | runs/tile_route_4.rst, runs/signoff_run_4.rst |
| tile outline | die area at most 7,500 um2 (goal), 58% | 82.134 x 90.45 um (7,429 um2), 55.9% | runs/tile_route_4.rst |
| SLVT share | at most 32% per partition | tile 0.4%, top 0.7% (e064fad) | runs/signoff_run_2.rst |
| cells, top's own | 200,000 planned, at most 300,000 | 103,307 at synthesis; sign-off's size check passes | runs/signoff_run_4.rst |
| power, workload | | tile 19.5 mW, top 564.3 mW before the ECO | runs/tile_route_4.rst, runs/signoff_run_4.rst |
| sustained workload | at most 306 cycles per screen tile | 312.2 with two slots; 383.0 with three, which does not meet the panel rate | bench `test=workload`; `scripts/bench_layers3.sh`, run `workload` |
| tile latency | exactly 12 cycles | 12, every result checked | tile bench |
| scan chains | every chain shifts | 40 chains: 32 x 978, 6 x 4,223, 2 x 809 flops (e064fad) | `make scan-shift-top` in runs/signoff_run_2.rst |

The two-slot workload figure is a conflict between the stated stream
width, fabric clock and panel rate: 265 beats per four-layer screen tile
at 900 MHz take 312 core cycles against 306. With three slots the warp
unit's shared reciprocal binds instead, at 192 cycles a pass of three
layers (specification, Throughput and budgets).

## Using the repository

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, OpenROAD,
KLayout's Python module and Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the register copy proofs, bench, mutants and coverage of both levels, the three-slot bench, four-state simulation, the tile through placement, the scan enable check, and `signoff --early` on both levels |
| `make signoff` | every level to GDS with the top's route ECO, `signoff run` at each level, the project's own checks and the hand-off views (hours); it keeps every step whose stamp still matches; `make signoff-plan` lists what it would run |
| `make handoff` | the hand-off views and their manifest in `build/handoff`, from both levels' final databases and sign-off's parasitics |
| `make stage-table` | the tile's per-stage timing table, `doc/stage_table.rst`, from the routed tile |
| `make tile-place`, `make top-place` | the flow through placement; `-synth`, `-floorplan`, `-cts`, `-grt`, `-route`, `-final` for the other stages |
| `make tile-do-STEP`, `make top-do-STEP` | one flow step from the saved database before it |
| `make tile-abstract` | the tile's LEF and Liberty views, one corner a session (`TILE_STAGE=6_final` for the routed tile) |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain of the final netlists |
| `make flat-timing` | both levels' routed netlists and parasitics in one timing run |
| `python3 model/gen_cases.py` | regenerates every case under `tests/cases` |
| `scripts/bench_layers3.sh` | the top testbench with the design at `LAYERS_PER_PASS` = 3, which sign-off's bench does not build, on its cases in `tests/cases/three_slots` |
| `scripts/check_scan_en.tcl` | in the shift mode, `scan_en` reaches every scan flop's SE pin, clock gate's test enable and tile `scan_en` pin with a setup and a hold check (`make ci` on the tile's placement and the top's synthesis, `make signoff` on both final databases) |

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
| `tests/cases/` | generated stimulus and expected results, with the three-slot cases in `three_slots/` |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configuration and hook scripts |
| `scripts/` | CI, `make signoff`, `make handoff` and the project's own checks |
| `formal/` | the bindings of the register copy proofs |
| `signoff/` | sign-off configurations, the limits and the pending list |
| `doc/` | specification, interface, arithmetic, microarchitecture, design review, integration notes |
| `runs/` | the runs table, run records and pictures; `runs/signoff.csv` holds the figures that sign-off's record check compares |
