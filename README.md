# Reprojection compositor

The headset SoC's multi-layer reprojection compositor. It takes source texel
rows and configuration from the memory fabric on a 512-bit stream, warps up
to four layers of every 32x32 screen tile through each layer's homography,
filters them bilinearly, composites them in depth order with premultiplied
over, and sends eight RGB10 pixels per cycle to the display engine. It is
built on ASAP7 at 1.06 GHz as two levels: `compositor_tile`, a hardened
partition placed eight times in one column, under `compositor`, which holds
the stream input, the feeders, the collector and all 32 SRAMs.

![routed top after the route ECO, M2 to M7, make signoff of the build in runs/signoff_run_6.rst](runs/compositor_route_3.png)

## Status

The block is **not signed off**. The present account is `make signoff` in
a clean clone (runs/signoff_run_6.rst): the tile's and the top's stages
from commit 93dfc1e, the route ECO and everything after it from commit
6dae864, whose changes since 93dfc1e touch no file that the earlier
stages read.
It ran end to end in one working session: both levels to GDS with the
route ECO, both sign-off runs and the project's own checks. The tile
gives SIGNOFF PASS and the top SIGNOFF FAIL: 24 of its checks pass, and
drc, clocks and record fail while slack and goals are open. Of the
project's own checks, flat timing fails on the same misses, and the top's
scan enable check stopped at a repeater bound that commit 99383e5
removes; run again on the same database, it passes.

The top's misses, each listed in `signoff/pending`:

- setup -39.0 ps in the functional mode at SS, on a flight down the tile
  column from `u_window_trunk/span_delay[1238]` through a hold buffer and
  six placement and wire buffers;
- hold -13.9 ps at SS and -15.3 ps at FF in both modes, worst from
  `scan_in[37]` to the first flop of its chain;
- setup -785.8 ps in the shift mode at SS, from `scan_en` to the tiles'
  `scan_en` pins (-1,016.6 ps in flat timing). The flow buffers `scan_en`
  for fanout as a chain 86 repeaters deep and times only its hold, so
  its setup at the 10 ns shift period was never repaired;
- port registers within 54.7 ps of their mean against 47.15 ps, and a
  clock slew of 61.9 ps at TT against 60 ps, each on two pins;
- two markers of the DRC rule V1.S.2, which the router's own check did
  not report.

The record check failed because `runs/signoff.csv` held an earlier
build's figures; the shift mode now times `scan_en`, which moved the
counts of timed and excepted endpoints. A recording run has renewed ten
of the top's figures; its cell area and timed endpoints are still the
earlier build's.

The route ECO repaired setup and hold in memory (+6.5 ps at SS, +10.0 ps
at FF) and lost most of it in its reroute (-39.0 ps and -9.7 ps on its
own extraction), since every signal wire is routed again from the kept
guides and the nets it did not touch change their parasitics too.

Every open item stands in `signoff/pending` with its figure. The RTL froze
at commit 6e3f9f7; each RTL change since names in its commit message the
failing case or report that called for it.

## Targets and results

Figures name their run. Sign-off figures are at the corner named, with
extracted parasitics and 5% derate, from make signoff's build of this
account (runs/signoff_run_6.rst) unless the row names another run.
Every figure that involves an SRAM rests on its typical-only view, so it
is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 28 checks: setup +15.5 ps (func, SS), hold +2.5 ps at FF, drop 0.55%, 0 DRC violations | runs/signoff_run_6.rst |
| sign-off, top | SIGNOFF PASS | FAIL: 24 checks pass; drc (2 markers of V1.S.2), clocks and record fail, slack and goals open | runs/signoff_run_6.rst |
| setup, top | 943 ps at SS | -39.0 ps func SS; -785.8 ps shift SS, from `scan_en` | runs/signoff_run_6.rst |
| hold, top | SS and FF | -13.9 ps SS, -16.4 ps TT, -15.3 ps FF, both modes | runs/signoff_run_6.rst |
| slew, top | 320 ps at SS | worst 295.8 ps at SS; capacitance and fanout within their limits (the timer's reports of the top's sign-off run) | runs/signoff_run_6.rst |
| port register skew | within 47.15 ps of the mean | 54.7 ps at SS in func (2 of 304 port registers over) | runs/signoff_run_6.rst |
| clock slew | 60 ps at TT | 61.9 ps at TT (2 of 32,271 pins over) | runs/signoff_run_6.rst |
| IR drop | tile 0.7%, top 2.3% | tile 0.55%; top 2.21% VDD and 2.17% VSS | runs/signoff_run_6.rst |
| tile stage balance | spread under 189 ps | 148.6 ps routed | runs/tile_route_4.rst |
| flop fanout | at most 32 sinks | tile 30, top 32 (scripts/check_fanout.tcl on both final databases) | runs/tile_route_4.rst, runs/signoff_run_6.rst |
| tile outline | die area at most 7,500 um2 (goal), 58% | 82.134 x 90.45 um (7,429 um2), 55.9% | runs/tile_route_4.rst |
| SLVT share | at most 32% per partition | tile 0.4%, top 0.4% | runs/signoff_run_6.rst |
| cells, top's own | 200,000 planned, at most 300,000 | 103,269 at synthesis; sign-off's size check passes | runs/signoff_run_6.rst |
| power, workload | | tile 19.5 mW, top 564.2 mW | runs/signoff_run_6.rst |
| sustained workload | at most 306 cycles per screen tile | 312.2 with two slots; 383.0 with three, which does not meet the panel rate | bench `test=workload`; `scripts/bench_layers3.sh`, run `workload` |
| tile latency | exactly 12 cycles | 12, every result checked | tile bench |
| scan chains | every chain shifts | 40 chains pass | `scan-shift-top` in runs/signoff_run_6.rst |
| scan enable | timed in the shift mode | 33,549 pins with setup and hold checks at the top, 3,966 at the tile; 86 repeater levels at the top | scripts/check_scan_en.tcl in runs/signoff_run_6.rst |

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
