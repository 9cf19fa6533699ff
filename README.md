# Reprojection compositor

The headset SoC's multi-layer reprojection compositor. It takes source texel
rows and configuration from the memory fabric on a 512-bit stream, warps up
to four layers of every 32x32 screen tile through each layer's homography,
filters them bilinearly, composites them in depth order with premultiplied
over, and sends eight RGB10 pixels per cycle to the display engine. It is
built on ASAP7 at 1.06 GHz as two levels: `compositor_tile`, a hardened
partition placed eight times in one column, under `compositor`, which holds
the stream input, the feeders, the collector and all 32 SRAMs.

![routed tile, signed off (runs/tile_route_3.rst)](runs/compositor_tile_route.png) ![placed top (runs/top_place_5.rst)](runs/compositor_place.png) ![vertical wire demand of the placed top (runs/top_place_5.rst)](runs/compositor_place_demand.png)

The block is **not signed off**. The RTL is frozen (commit 6e3f9f7). The
tile is routed to GDS and its sign-off run gives SIGNOFF PASS (commit
8295c70); the project's own fanout and stage-balance checks still fail on
it. The top is routed to GDS with no router violation (commit e962496),
and its whole sign-off run gives SIGNOFF FAIL: 22 checks pass, DRC (0
violations), LVS and routing among them; slack (hold misses of up to
198.8 ps at the composite store's register files, setup -116.1 ps),
electrical limits, the clocks' port skew, the static drop (28.9% against
2%), size and the workload goal are open; and levels failed on a tile
report that named no GDS, which a new tile run mends (`--only levels`
then passes). Since then the clock tree has been rebuilt twice and the
drop check's feed points mended, none of it routed yet: the fifth tree
(runs/top_cts_5.rst) hangs each late sink from a buffer beside its feed
net's driver and the port registers in groups by arrival, which puts
every `core_clk` port register within 37 ps of the others at the tree
step, and the tree step's second slew repair clears its 753 slew misses;
the VSS drop came from feed points that missed the rail's vias
(runs/top_ir_1.rst), and with them mended both rails drop about 17.5%
in OpenROAD's analysis, at the SRAM column on the west edge.
Every open item stands in `signoff/pending`.

## Targets and results

Figures at placement come from the placed database with placement
parasitics and an ideal clock, so they are estimates. Sign-off figures are
at the corner named, with extracted parasitics and 5% derate. Every figure
that involves an SRAM rests on its typical-only view.

| target | specification | measured | run (commit) |
|---|---|---|---|
| sign-off, tile | SIGNOFF PASS | PASS, 26 checks; PASS again in `make signoff` from a clean clone, the same figures | runs/tile_route_3.rst (8295c70), runs/signoff_run_1.rst (e064fad) |
| setup, tile | 943 ps at SS, 28 ps uncertainty | +28.9 ps (func, SS), +3,199 ps (shift) | sign-off (8295c70) |
| hold, tile | at SS and FF | +4.4 ps SS, +3.0 ps FF | sign-off (8295c70) |
| setup, top | 943 ps at SS | -116.1 ps func SS (106 endpoints, TNS -3.41 ns); flat across both levels -260.4 ps; +7,439 ps in shift flat | sign-off and `make flat-timing`, runs/top_route_2.rst (e962496, 08a3208) |
| hold, top | at SS and FF | -143.8 ps SS, -179.8 ps TT, -198.8 ps FF (2,192 endpoints, TNS -48.6 ns), worst at a register file input written by a tile; flat -203.7 ps FF | sign-off, runs/top_route_2.rst (e962496) |
| global route, top | no overflow | 0 on every layer, 2.85 m of wire, M2 and M3 reserved 65% and 50%; fifth tree with the clock held to M5 and above: 0, 2.892 m | runs/top_route_2.rst (e962496), runs/top_grt_1.rst (e064fad) |
| detailed route, top | 0 violations | 0 after five iterations (2 h 35 min at thirteen threads, 42.1 GB); 2.51 m of wire, 1.40 M vias | runs/top_route_2.rst (e962496) |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL: 22 checks pass; size, slack, electrical (2,718 slew, 121 capacitance and 6 fanout misses at SS), clocks (port register skew 155 ps against 47), ir and goals open; levels failed on a tile report without its GDS, and passes with the tile's new report | whole run, runs/top_route_2.rst (build of e962496, configuration a6e06cb) |
| DRC, LVS, routing, top | clean | DRC 0 violations (258 rules on 519 of 2,592 windows; 174,589 markers in 22 rules that stock blocks break too, not judged), LVS pass, routing pass | whole sign-off run (build of e962496) |
| scan chains, top | the tiles' chains and the top's own, to `scan_in` and `scan_out` | 40 chains shift a pattern: 32 x 978, 6 x 4,223, 2 x 809 flops | `make scan-shift-top` on the final netlists (f91557b, build of e962496) |
| clock tree, top | registers and tiles together | routed third tree: the composite store's register files clocked up to 387 ps after the tiles that write them (FF); fifth tree (hung buffers beside their feed's driver, port registers hung by group): 10,325 hold buffers at the tree step against 9,988 on the fourth, hold -51.9 ps (TNS -18.9 ns) before the repair at global route against -68.1 ps (TNS -30.6 ns); with the clock held to M5 and above and one round of the repair on read-back parasitics, hold -0.9 ps (TNS -0.9 ps) and setup -35.9 ps on global routes; not routed | runs/top_route_2.rst (e962496), runs/top_cts_5.rst (df394af), runs/top_grt_1.rst (e064fad) |
| port register skew, top | within 47.15 ps of the mean at every corner | sign-off: 155.2 ps at SS, 246 of 302 over (routed third tree); fifth tree's tree step: 294 core_clk port registers within 627.7 to 664.9 ps, none over (placement parasitics, latest arrival) | sign-off (e962496), runs/top_cts_5.rst (df394af) |
| slew, top | 320 ps at SS | sign-off: 2,718 pins over on the routed top; tree step of the fourth tree: 753 over after one repair pass, 0 after two (second with a 20% margin) | sign-off (e962496), runs/top_cts_5.rst (df394af) |
| clock skew and latency, tile | | 32.8 ps, 208 ps at SS | sign-off (8295c70) |
| IR drop, tile | at most 1% | 0.50% from 68 feed points a rail | sign-off (8295c70) |
| IR drop, top | at most 2% | sign-off: 18.3% on VDD, 28.9% on VSS from 399 feed points a rail, worst at an input FIFO register file on the west edge; OpenROAD's analysis of the placed top with one feed point on each crossing of a rail's M9 and M8 straps: 17.8% VDD, 17.5% VSS, and with two more M7 pairs on the west edge and M5 pairs beside the SRAMs 11.3% VDD, 10.6% VSS; with M5 and M6 straps at half the pitch 6.4% and 6.6%, and M7 too 3.9% and 4.3% (estimates, not sign-off; the finer grids not committed) | sign-off `--only ir` (e962496, feed points 08a3208); runs/top_ir_1.rst (feed points 0364794); runs/top_ir_2.rst (placement of e064fad) |
| power, tile, workload | | 19.9 mW | sign-off (8295c70) |
| DRC, LVS, routing, tile | clean | 0 markers, pass, 0 router violations | sign-off (8295c70) |
| scan chains, tile | four, stitched by location | 978 flops each, all shift a pattern | `scripts/scan_shift.sh` on the routed tile (8295c70) |
| sustained workload | at most 306 cycles per screen tile | 312.2 | bench `test=workload` (b86ea96 on) |
| tile latency | exactly 12 cycles | 12, every result checked | tile bench (bb3f93f on) |
| tile outline | aspect 1.1, 58% | 82.134 x 90.45 um, 1.101, 58.1% | `check_floorplan.tcl` (8295c70) |
| top channels, chains, macros | channels at most 10 um | 8.62 um; 6 x 4,223 and 2 x 809 flops on chains; 32 SRAMs facing their logic | `check_floorplan.tcl` on the sixth placement (162fec1) |
| SLVT share | at most 32% per partition | tile 0.4%, top 0.7%, both routed | `check_slvt.tcl` (8295c70, e962496) |
| flop fanout | at most 32 sinks | tile: 36 flops at 33 (32 loads and a scan link); top: 816 over, 811 of them at 33, the worst at 130 | `check_fanout.tcl` on the routed levels (8295c70, e962496) |
| tile stage balance | spread under 189 ps | 390.8 ps routed | `stage_table.tcl` (8295c70) |
| cells, tile | about 27,000 planned, 54,000 allowed | 30,171 after synthesis | tile flow (6e3f9f7) |
| cells, top's own | about 18,000 planned, 54,000 allowed | 100,348 after synthesis; 87,318 routed, buffers and ties aside | top flow (6e3f9f7), sign-off size (e962496) |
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
- The top's own logic is about 100,000 cells against 54,000 allowed. It is
  flop-heavy (about 27,000 flops, each with an inverter, since the scan
  flop has only an inverted output).
- The top's whole sign-off run (build of e962496) fails slack (hold up to
  198.8 ps at FF over 2,192 endpoints, setup -116.1 ps over 106), the
  electrical limits (2,718 slew misses at SS; 121 capacitance misses; six
  clock buffers over 32 loads), the clocks' port skew (155 ps against
  47 ps at SS) and the drop check (18.3% on VDD and 28.9% on VSS against
  2%) (runs/top_route_2.rst). Its levels check failed on the tile's older
  report, which named no GDS; with the tile's new report it passes, but
  the whole top run was not repeated.
- None of the following is routed yet. The fifth clock tree hangs each
  late sink (gate copies, SRAMs, tiles, port registers in groups) from a
  buffer beside its feed net's driver, bridges the tile column's clock
  crossings through a channel, and feeds each sink by arrival
  (`flow/scripts/clock_sinks.tcl`). On global routes its register clocks
  came 56 ps later on average than the tree step's estimate, up to 200 ps
  on some branches, and hold failed at about 2,500 endpoints; the flow's
  repair there inserted one or two buffers a step and did not finish
  (runs/top_cts_5.rst). The global route now holds the clock on M5 and
  above, and the repair after it reads the global routes' parasitics back
  as SPEF (`flow/scripts/grt_repair.tcl`): one round took hold to -0.9 ps
  on global routes in 11.5 minutes, setup -35.9 ps (runs/top_grt_1.rst).
  On the top built from a clean checkout two rounds left setup -21.2 ps
  and hold -7.6 ps on global routes, the second round gaining nothing
  (runs/signoff_run_1.rst). The tree step repairs slew
  twice, which clears the 753 misses that one pass left (most on the
  clock-gate copies' scan-enable nets). The VSS excess came from feed
  points on bare M9 between vias (runs/top_ir_1.rst); with a feed point on
  each strap crossing both rails drop about 17.5% in OpenROAD's analysis,
  at the input FIFO's register files on the west edge, which the grid
  reached only sideways over M6 and M8. Two more M7 pairs over the west
  edge and M5 pairs beside the SRAM columns bring that to 10.6% on VSS
  and 11.3% on VDD, now worst in dense logic beside the east fakeram
  column; still far over 2%. Halving the pitch of the M5 and M6
  straps brings it to 6.5% in the same analysis, and of M7 as well to 3.9
  to 4.3%; the first leaves no overflow at global route, the second
  wrecks timing there (-515 ps of setup); M5 and M6 at half pitch with
  M7 at 10.8 um give 5% (runs/top_ir_2.rst). None is committed, since each
  changes the top from its floorplan on.
- `flow/scripts/hold_eco.tcl` repairs hold on a routed database with
  extracted parasitics and reroutes what it changed. It is run by hand and
  is not part of the flow: on its one trial, on the routed tile at a
  12 ps margin, legalizing the 267 new cells moved them up to 14 um and
  setup fell from +32.0 to -42.7 ps, so it stopped on its own check.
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
| `runs/` | the runs table and the records of runs |
