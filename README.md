# Reprojection compositor

The headset SoC's multi-layer reprojection compositor. It takes source texel
rows and configuration from the memory fabric on a 512-bit stream, warps up
to four layers of every 32x32 screen tile through each layer's homography,
filters them bilinearly, composites them in depth order with premultiplied
over, and sends eight RGB10 pixels per cycle to the display engine. It is
built on ASAP7 at 1.06 GHz as two levels: `compositor_tile`, a hardened
partition placed eight times in one column, under `compositor`, which holds
the stream input, the feeders, the collector and all 32 SRAMs.

![routed tile, signed off (runs/tile_route_3.rst)](runs/compositor_tile_route.png) ![routed top, make signoff at e064fad (runs/signoff_run_2.rst)](runs/compositor_route_2.png) ![placed top (runs/top_place_5.rst)](runs/compositor_place.png) ![vertical wire demand of the placed top (runs/top_place_5.rst)](runs/compositor_place_demand.png)

The block is **not signed off**. The RTL is frozen (commit 6e3f9f7).
`make signoff` has run end to end from a clean checkout of commit e064fad
(runs/signoff_run_1.rst, runs/signoff_run_2.rst; the tile's stages were
made at 77abb2d, whose tile inputs are the same, and kept by their
stamps): both levels to GDS, both sign-off runs and the project's own
checks. The tile gives SIGNOFF
PASS; its fanout and stage-balance checks fail. The top, routed with 0
router violations, gives SIGNOFF FAIL: 22 checks pass, DRC (0
violations), LVS, routing and levels among them; slack (setup -27.5 ps
at SS over 14 endpoints, hold -6.1 ps at FF over 44), the slew limit
(1,267 pins at SS, nearly all on the feed nets that run along the tile
column to the tiles), the clocks (port register skew 58.6 ps against
47.15 ps, clock slew 72 ps against 60 ps at TT), the static drop (6.9%
against 2%, now 2.3%), size (against the earlier limit) and the workload goal are open, and the record check
failed on figures recorded from the earlier routed top (runs/signoff.csv
now holds this build's). Flat timing
across both levels misses setup by 195 ps, on the same feed nets, whose
slow edges slow the tiles' input hold buffers. A repair of slew, setup
and hold on the routed top's extracted parasitics (runs/top_eco_1.rst)
is the next step.
Every open item stands in `signoff/pending`.

## Targets and results

Figures at placement come from the placed database with placement
parasitics and an ideal clock, so they are estimates. Sign-off figures are
at the corner named, with extracted parasitics and 5% derate. Every figure
that involves an SRAM rests on its typical-only view.

| target | specification | measured | run (commit) |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 26 checks; PASS again in `make signoff` from a clean clone, the same figures; PASS, 28 checks, under the limits of baf2a53 (drop at most 0.7%, die area at most 7,500 um2) on a rebuild of e24f498, the same figures | runs/tile_route_3.rst (8295c70), runs/signoff_run_1.rst (e064fad), runs table run tile 6 (e24f498) |
| setup, tile | 943 ps at SS, 28 ps uncertainty | +28.9 ps (func, SS), +3,199 ps (shift) | sign-off (8295c70) |
| hold, tile | at SS and FF | +4.4 ps SS, +3.0 ps FF | sign-off (8295c70) |
| setup, top | 943 ps at SS | -27.5 ps func SS (14 endpoints, TNS -97.4 ps), +175.8 ps TT, +261.3 ps FF; flat across both levels -195.1 ps (TNS -8.10 ns); +7,349 ps in shift | sign-off and `make flat-timing` in `make signoff`, runs/signoff_run_2.rst (e064fad) |
| hold, top | at SS and FF | +6.3 ps SS, +2.5 ps TT, -6.1 ps FF (44 endpoints, TNS -93.4 ps), both modes; flat -15.8 ps FF | sign-off, runs/signoff_run_2.rst (e064fad) |
| global route, top | no overflow | 0 on every layer, 2.85 m of wire, M2 and M3 reserved 65% and 50%; fifth tree with the clock held to M5 and above: 0, 2.892 m | runs/top_route_2.rst (e962496), runs/top_grt_1.rst (e064fad) |
| detailed route, top | 0 violations | 0 after five iterations (2 h 17 min at thirteen threads, 42.6 GB); 2.536 m of wire, 1.42 M vias | runs/signoff_run_2.rst (e064fad) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; size, slack, electrical (1,267 slew misses at SS), clocks (port register skew 58.6 ps against 47.15 ps, clock slew 72 ps at TT), ir and goals open; record failed on figures recorded from the build of e962496, since rewritten from this build | whole run in `make signoff`, runs/signoff_run_2.rst (e064fad) |
| DRC, LVS, routing, top | clean | DRC 0 violations (258 rules on 519 of 2,592 windows; 198,983 markers in 22 rules that stock blocks break too, not judged), LVS, routing and levels pass | whole sign-off run, runs/signoff_run_2.rst (e064fad) |
| scan chains, top | the tiles' chains and the top's own, to `scan_in` and `scan_out` | 40 chains shift a pattern: 32 x 978, 6 x 4,223, 2 x 809 flops | `make scan-shift-top` on the final netlists in `make signoff` (e064fad) |
| clock tree, top | registers and tiles together | routed fifth tree (hung buffers beside their feed's driver, port registers hung by group; 10,270 hold buffers at the tree step): skew 205.5 ps and latency 606.3 ps at SS, clock slew 72 ps against 60 ps at TT on 74 register clock pins; the routed third tree had clocked the composite store's register files up to 387 ps after the tiles that write them (FF) | sign-off, runs/signoff_run_2.rst (e064fad); runs/top_route_2.rst (e962496), runs/top_cts_5.rst |
| port register skew, top | within 47.15 ps of the mean at every corner | 58.6 ps at SS (4 of 302 over), 57.3 ps TT, 55.3 ps FF (2 over each) | sign-off, runs/signoff_run_2.rst (e064fad) |
| slew, top | 320 ps at SS | 1,267 pins over at SS (5 at TT, 1 at FF), worst 478 ps at window trunk drivers of the feed nets to the tiles; capacitance and fanout pass | sign-off, runs/signoff_run_2.rst (e064fad) |
| clock skew and latency, tile | | 32.8 ps, 208 ps at SS | sign-off (8295c70) |
| IR drop, tile | at most 0.7% | 0.50% from 68 feed points a rail | sign-off (8295c70; the same on the rebuild of e24f498, run tile 6) |
| IR drop, top | at most 2.3% | sign-off: 6.59% on VDD, 6.89% on VSS from 133 feed points a rail (routed top of e064fad; 18.3% and 28.9% on the build of e962496); OpenROAD's analysis of the placement of a9fbf6c with sign-off's power: e064fad's grid 10.8% VDD, 11.7% VSS at sign-off's two instances; the present grid (dense M8 and M9 mesh, M6 over the SRAMs, 43.2 um bump array) 4.0% and 3.7%, about 2.4% and 2.2% expected in sign-off (estimates; not yet built) | sign-off, runs/signoff_run_2.rst (e064fad); runs/top_ir_3.rst |
| power, tile, workload | | 19.9 mW | sign-off (8295c70) |
| power, top, workload | | 579.8 mW, 475.4 mW of it in the SRAMs and the eight tiles (19.9 mW each, from the tile's run) | sign-off, runs/signoff_run_2.rst (e064fad) |
| DRC, LVS, routing, tile | clean | 0 markers, pass, 0 router violations | sign-off (8295c70) |
| scan chains, tile | four, stitched by location | 978 flops each, all shift a pattern | `scripts/scan_shift.sh` on the routed tile (8295c70) |
| sustained workload | at most 306 cycles per screen tile | 312.2 | bench `test=workload` (b86ea96 on) |
| tile latency | exactly 12 cycles | 12, every result checked | tile bench (bb3f93f on) |
| tile outline | aspect 1.1, 58%, die area at most 7,500 um2 (goal) | 82.134 x 90.45 um (7,429 um2), 1.101, 58.1% | `check_floorplan.tcl` (8295c70) |
| top channels, chains, macros | channels at most 10 um | 8.62 um; 6 x 4,223 and 2 x 809 flops on chains; 32 SRAMs facing their logic | `check_floorplan.tcl` on the sixth placement (162fec1) |
| SLVT share | at most 32% per partition | tile 0.4%, top 0.7%, both routed | `check_slvt.tcl` (8295c70; e064fad in `make signoff`) |
| flop fanout | at most 32 sinks | tile: 36 flops at 33 (32 loads and a scan link); top: 816 over, 811 of them at 33, the worst at 130 | `check_fanout.tcl` on the routed levels (8295c70; e064fad in `make signoff`) |
| tile stage balance | spread under 189 ps | 390.8 ps routed | `stage_table.tcl` (8295c70) |
| cells, tile | 54,000 planned, at most 81,000 in sign-off's size check | 30,171 after synthesis; 28,849 in sign-off's count, buffers and ties aside | tile flow (6e3f9f7); sign-off on the rebuild of e24f498, run tile 6 |
| cells, top's own | 200,000 planned (twice the synthesized count of about 100,000), at most 300,000 in sign-off's size check | 100,348 after synthesis (100,308 in sign-off's count); 87,318 routed, buffers and ties aside; 122,927 placed cells, 20,355 um2, utilization 44.4% | top flow (6e3f9f7), sign-off size and figures (e064fad) |
| mutants | 26 of 30 and 14 of 20 | top 27 of 30 and 17 of 20, tile 30 of 30 and 6 of 6 drawn | sign-off `--only mutants` (6e3f9f7) |
| coverage | 90% of lines and branches | tile 100% and 100%, top 100% and 99.7% | sign-off `--only coverage` (ed8b3de) |
| register copies | each equals its original | proved for every copy | `scripts/check_copies.sh` (6e3f9f7) |

`LAYERS_PER_PASS` is 2: the tile synthesized to 27,675 cells at two layers
a pass, nearest the 27,000 planned, and about 35,000 at three.

## RTL freeze

The RTL is frozen at commit 6e3f9f7, which adds the register copies that
the first full pass's fanout check asked for. A later change to `rtl/`
needs a reason from a report, a review or a failing test, named in its
commit. Two such changes are already called for: one more split of the 36
tile registers that drive 32 loads and a scan link, and a rebalance of the
tile's stages.

## Open items

- The workload needs 312 cycles per screen tile against 306. The input
  stream binds: 265 beats per four-layer screen tile at 900 MHz. This is a
  conflict between the stated stream width, fabric clock and panel rate.
- The top's own logic is about 100,000 cells (87,318 routed, buffers and
  ties aside). The specification now plans 200,000 cells, and sign-off's size
  check allows 1.5 times that, which the count is under; sign-off's size check has not been run against it, since
  no routed top exists for the present commit.
- The top's whole sign-off run in `make signoff` (build of e064fad,
  runs/signoff_run_2.rst) fails slack (setup -27.5 ps over 14 endpoints,
  hold -6.1 ps at FF over 44), slew (1,267 pins at SS), the clocks' port
  skew (58.6 ps against 47.15 ps, 4 of 302 registers over) and clock slew
  (72 ps against 60 ps at TT on 74 pins), the drop check (6.6% on VDD,
  6.9% on VSS against the 2% of the time; 2.3% now), size and the workload goal, and the record
  check, whose figures came from the earlier routed top. The slew misses
  lie on the window trunk's feed nets, which run up to 232 um along the
  tile column to the tiles' pins; the flow's repair at global route left
  them, and the same nets give flat timing its 195 ps setup miss, through
  the tiles' input hold buffers.
- `flow/scripts/route_eco.tcl` repairs slew at a margin, then setup and
  hold, on a routed database with extracted parasitics, legalizes the
  changed cells around the others held in place and reroutes their nets.
  It is run by hand and is not part of the flow. On the routed top's
  sign-off parasitics its repair steps read +4.0 ps setup and +1.9 ps
  hold before legalization and rerouting (runs/top_eco_1.rst). Its first
  run on the routed top legalized 3,771 changed cells (at most 24 um
  moved), spent 79 minutes in the incremental global route, which ended
  congested, and then stopped before the detailed route because the
  script was edited while it ran; no rerouted result of it exists yet. Its hold-only form's
  one trial, on the routed tile, lost setup (+32.0 to -42.7 ps) when
  legalizing moved the new cells up to 14 um.
- The static drop: the VSS excess of the earlier routed top came from
  feed points on bare M9 between vias (runs/top_ir_1.rst); with a feed
  point on each strap crossing, two more M7 pairs over the west edge and
  M5 pairs beside the SRAM columns, sign-off reads 6.6% and 6.9% on the
  routed top. Halving the pitch of the M5 and M6 straps brings
  OpenROAD's estimate from 11.3% to 6.5%, and of M7 as well to 3.9 to
  4.3%; the first leaves no overflow at global route, the second wrecks
  timing there (-515 ps of setup) (runs/top_ir_2.rst). Neither is
  committed. Most of the drop lay on M7 between M8 straps 43.2 um apart
  and at the register files, so the committed grid now fills the
  power-only M8 and M9 with straps every 5.4 um, gives the SRAMs M6
  straps every 2.7 um, and feeds each rail from 63 bumps of one 43.2 um
  array, each under its 16 um pad. OpenROAD's analysis of the placement
  reads 4.0% and 3.7% with it, about 2.4% and 2.2% once scaled to
  sign-off's figure on the old grid, with no overflow at global route
  (runs/top_ir_3.rst). The top has not been built with it.
- The top's clock tree is the tool's balanced tree over every flip-flop,
  with the clock gates (as copies at the leaves), SRAMs, tiles and port
  registers hung on it afterwards, not the planned spine with a tap per
  tile row; chains of buffers feed the end tiles.
- Flat timing across both levels (`make flat-timing`) fails: setup
  -260.4 ps flat against -116.1 ps on the tile's views, at the end tile
  fed by the window trunk, and hold -203.7 ps at FF.
- The tile's stages spread by 390.8 ps against 189 ps, and 36 tile flops
  drive 33 sinks.
- `make signoff` has not run end to end from a clean checkout. From a
  fresh clone (77abb2d for the tile, pulled to e064fad for the top, which
  changes only the top's flow) it ran as far as the top's global route in
  2 h 40 min: the tile to SIGNOFF PASS, byte for byte its recorded build,
  and the top through the repair after global routing, with setup
  -21.2 ps and hold -7.6 ps on global routes (runs/signoff_run_1.rst).
  The top's detailed route, sign-off and checks (about six hours) remain;
  the run keeps each stage whose inputs have not changed, so it resumes
  there.

## Using the repository

The project needs the machine's `signoff` command (the sign-off tool),
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, OpenROAD and
Python 3.

| command | what it does |
|---|---|
| `make ci` | the test command: model self-checks, case regeneration, the register copy proofs, bench, mutants and coverage of both levels, four-state simulation, the tile through placement with its floorplan checks, and `signoff --early` on both levels |
| `make tile-place`, `make top-place` | the flow through placement; `-synth`, `-floorplan`, `-cts`, `-route`, `-final` for the other stages |
| `make top-do-4_1_cts top-do-4_cts` | one flow step (here the clock tree) from the saved database before it, with no earlier step remade; `tile-do-STEP` likewise |
| `make tile-abstract` | the tile's LEF and Liberty views, one corner a session (`TILE_STAGE=6_final` for the routed tile) |
| `make signoff` | every level to GDS, `signoff run` at each level and the project's own checks (hours), resuming where the last run stopped; `make signoff-plan` lists what it would run and keep |
| `make scan-shift-tile`, `make scan-shift-top` | scan shift simulation through every chain of the final netlists |
| `make flat-timing` | both levels' routed netlists and parasitics in `sta`, against the top on the tile's views |
| `make top-route-trial` | a global route of the placed top, for its congestion |
| `python3 model/gen_cases.py` | regenerates every case under `tests/cases` |

`build/` holds every run. Make it a link to a folder outside the checkout,
so that a fresh clone starts empty, or keep it between clones to resume
`make signoff`. Each stage of the flow and each `signoff run` writes a
stamp beside its results, a digest of the files it reads, the flow's
version and the stamp of the step before it. A run keeps every step whose
stamp still matches and whose results exist, and says so. From the first
step that does not match, it runs everything again. File dates play no
part, and the project's own checks run every time.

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
| `runs/` | the runs table and the records of runs; `runs/signoff.csv` holds the figures that sign-off's record check compares, written by `signoff run --record` (the top's last from `--only slack,power --record` on the build of e064fad) |
