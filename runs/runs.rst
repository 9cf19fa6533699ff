Runs
====

One row per run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derate and 28 ps setup uncertainty; at
placement they use placement parasitics and an ideal clock. Hold, DRC and
overflow are given where the run reached the stage that measures them.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells, area
     - record
   * - tile 1
     - bb3f93f
     - tile
     - placement
     - 0 (+140.5 ps)
     - 0
     - not run
     - 0
     - not run
     - 29,360 cells, 3,969 um2; SLVT 33.0%
     - tile_place_1.rst
   * - tile 2
     - bb3f93f
     - tile
     - placement
     - 0 (+45.7 ps)
     - 0
     - not run
     - 0
     - not run
     - 27,812 cells, 3,788 um2, 58.2%
     - tile_place_1.rst
   * - CI tile
     - 67ad6c0
     - tile
     - placement
     - 0 (+41.9 ps)
     - 0
     - not run
     - not run
     - not run
     - 27,675 after synthesis, 3,773 um2, 58%
     - this table
   * - CI
     - a1875e7
     - tile, top
     - tile placement, top synthesis
     - tile 0 (+41.9 ps)
     - 0
     - not run
     - not run
     - not run
     - tile 27,675 and top 99,219 after synthesis; mutants 28 of 30, 17 of 20
     - this table
   * - top 1
     - 225bc45
     - top
     - placement
     - -329 ps
     - -478 ns
     - not run
     - not run (placement reverted at 0.194)
     - not run
     - 102,944 after synthesis, 115,608 placed, 48.9%
     - top_place_1.rst
   * - top 2
     - 99f3c99
     - top
     - placement
     - -144.7 ps
     - -89.6 ns
     - not run
     - not run (placement reverted at 0.194)
     - not run
     - 104,226 after synthesis, 49%
     - top_place_2.rst
   * - bench 1
     - 225bc45
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 392.0 cycles per screen tile
     - bench_throughput.rst
   * - bench 2
     - b86ea96
     - top
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 312.2 cycles per screen tile
     - bench_throughput.rst
   * - top 3
     - d83334f
     - top
     - placement
     - +8.3 ps
     - 0
     - not run
     - global route trial stopped; 26% of routing tiles over in placement
     - not run
     - 99,219 after synthesis, 48.6%
     - top_place_3.rst
   * - tile 3
     - d83334f
     - tile
     - GDS, full sign-off (FAIL on structure, port buffers, record)
     - +16.9 ps
     - 0
     - +28.1 ps SS, +7.4 ps FF
     - 0
     - 0
     - 30,355 placed cells, 4,042 um2, 62.9%
     - tile_route_1.rst
   * - tile 4
     - 6e3f9f7
     - tile
     - GDS, full sign-off (FAIL on IR)
     - +22.1 ps
     - 0
     - +3.8 ps SS, +4.7 ps FF
     - 0
     - 0
     - 32,894 placed cells, 4,378 um2, 62.5%
     - tile_route_2.rst
   * - top 4
     - b27ba0c
     - top
     - placement
     - -1,181.2 ps
     - -1,064 ns
     - not run
     - not run
     - not run
     - 100,348 after synthesis, 43%
     - top_place_4.rst
   * - top 5
     - 097ea3c
     - top
     - placement
     - -40.7 ps
     - -3.8 ns
     - not run
     - not run
     - not run
     - 100,348 after synthesis, 43%
     - top_place_5.rst
   * - tile 5
     - 8295c70
     - tile
     - GDS, full sign-off PASS
     - +28.9 ps
     - 0
     - +4.4 ps SS, +3.0 ps FF
     - 0
     - 0
     - 32,639 placed cells, 4,353 um2, 62.1%
     - tile_route_3.rst
   * - top 6
     - 7d22cb1
     - top
     - clock tree built, repair stopped
     - -296 ps in repair
     - -2,912 ns
     - not run
     - not run
     - not run
     - 24,056 failing endpoints (scan enables, clock-gate enables)
     - top_cts_1.rst
   * - top 7
     - 162fec1
     - top
     - placement, clock tree
     - +75.7 ps placed; +0.1 ps after the tree
     - 0
     - -27.7 ps after the tree (TNS -0.42 ns)
     - not run
     - not run
     - 103,518 um2 placed, 43%; 1,612 clock gate copies, 6,317 hold buffers
     - top_cts_2.rst
   * - top 8
     - aabb056
     - top
     - global route, no repair after it
     - -6.2 ps before repair (global-route parasitics; the first try on 162fec1, same route)
     - not run
     - -161.4 ps, TNS -36.9 ns before repair (likewise)
     - 0 on every layer
     - not run
     - 2,784,610 um of wire, 122,339 nets
     - top_cts_2.rst
   * - CI
     - aabb056
     - tile, top
     - tile placement, top synthesis
     - tile 0
     - 0
     - not run
     - not run
     - not run
     - 11 passed, 0 failed, in a clean clone at seven threads
     - this table
   * - top 9
     - aabb056
     - top
     - detailed route, stopped in its first iteration
     - not run
     - not run
     - not run
     - 0
     - 43,787 router violations after the initial route; 13,613 at 70% of the first iteration
     - 2,483,601 um of wire, 1,487,355 vias
     - top_route_1.rst
   * - top 10
     - 332da49
     - top
     - clock tree with chains to the end tiles; void
     - not kept (chains of four tiles started on fabric_clk nets)
     - not kept
     - not kept
     - not run
     - not run
     - figures not kept
     - top_cts_3.rst
   * - top 11
     - c652088
     - top
     - clock tree with chains to the end tiles
     - -3.7 ps after repair (one endpoint, an end tile's scan input)
     - -3.7 ps
     - -62.9 ps, TNS -7.5 ns after repair (an SRAM data input)
     - not run
     - not run
     - every tile within 47 ps of its clock target
     - top_cts_3.rst
   * - CI
     - 045b238
     - tile, top
     - tile placement, top synthesis
     - tile 0
     - 0
     - not run
     - not run
     - not run
     - 11 passed, 0 failed, in a clean clone at seven threads with no FLOW_HOME in the environment, about 26 minutes
     - this table
   * - top 12
     - e962496
     - top
     - global route of the third tree, M2 and M3 reserved
     - not measured
     - not measured
     - not measured
     - 0 on every layer
     - not run
     - 2,853,179 um of wire; M2 demand 369,187, M3 1,324,228
     - top_route_2.rst
   * - top 13
     - e962496
     - top
     - detailed route, fill, final report, GDS (merge on 5b44a3c)
     - -116.1 ps func SS (sign-off)
     - -3.41 ns
     - -198.8 ps FF, TNS -48.6 ns (sign-off)
     - 0
     - 0 router violations after five iterations (2 h 35 min, 42.1 GB)
     - 2,513,430 um of wire, 1,399,652 vias; scan shift 40 of 40 chains
     - top_route_2.rst
   * - top 14
     - 2510e54
     - top
     - hold repair on the routed database; stopped
     - not measured
     - not measured
     - -198.8 ps, TNS -48.1 ns before; -184.2 ps, TNS -15.4 ns when it stalled
     - not run
     - not run
     - stage withdrawn from the flow
     - top_route_2.rst
   * - flat 1
     - 08a3208
     - tile and top
     - flat timing on both routed netlists
     - -260.4 ps func SS flat, against -116.1 ps on the tile's views
     - -45.75 ns flat
     - -203.7 ps FF flat, against -198.8 ps
     - not run
     - not run
     - one sta session a corner and mode
     - top_route_2.rst
   * - CI
     - 72adca0
     - tile, top
     - tile placement, top synthesis
     - tile 0
     - 0
     - not run
     - not run
     - not run
     - 11 passed, 0 failed, in a clean clone at eight threads
     - this table
   * - top 15
     - e962496 (configuration 5b44a3c)
     - top
     - sign-off run, stopped before its DRC finished
     - -116.1 ps func SS, 106 endpoints
     - -3.41 ns
     - -143.8 ps SS, -179.8 ps TT, -198.8 ps FF (2,192 endpoints, -48.6 ns)
     - 0
     - not finished; 67,618 markers in 94 of 519 windows, on a GDS with every kit cell doubled
     - 15 checks pass; slack, electrical, structure and drop check fail; size open
     - top_route_2.rst
   * - top 16
     - e962496 (configuration 08a3208)
     - top
     - sign-off ``--only ir,structure`` with the feed points on the straps
     - not run
     - not run
     - not run
     - not run
     - not run
     - static drop 18.3% VDD, 28.9% VSS (at most 2%); structure passes
     - top_route_2.rst
   * - CI
     - 535cbfa
     - tile, top
     - tile placement, top synthesis
     - tile 0
     - 0
     - not run
     - not run
     - not run
     - 11 passed, 0 failed, in a clean clone at eight threads (later commits change records only)
     - this table
   * - top 17
     - e962496 (configuration a6e06cb)
     - top
     - whole sign-off run, 2 h 39 min
     - -116.1 ps func SS, 106 endpoints
     - -3.41 ns
     - -143.8 ps SS, -179.8 ps TT, -198.8 ps FF (2,192 endpoints, -48.6 ns)
     - 0
     - 0 violations (174,589 markers in rules that stock blocks break, not judged); LVS and routing pass
     - SIGNOFF FAIL: 22 pass; levels fails on a tile report without its GDS; size, slack, electrical, clocks, ir, goals open
     - top_route_2.rst
   * - tile 5
     - 8295c70 (configuration a6e06cb)
     - tile
     - sign-off run again on the same build, for the top's levels check
     - +28.9 ps
     - 0
     - +3.0 ps FF
     - 0
     - 0
     - SIGNOFF PASS, 27 checks; its report lists the GDS, and the top's ``--only levels`` then passes
     - this table
   * - top 18
     - 89996e9
     - top
     - fourth tree (three runs: SRAM clocks by arrival, re-feeds reverted, gate copies fed again)
     - +0.1 ps after repair (placement parasitics)
     - 0
     - -35.4 ps, TNS -1.08 ns after repair
     - not run
     - not run
     - 2,948 hold buffers in the repair's last pass (the total was not read); SRAM clocks -31 to +44 ps from their target
     - top_cts_4.rst
   * - top 19
     - 89996e9
     - top
     - global route of the fourth tree
     - -86.0 ps (global-route parasitics)
     - -3.99 ns
     - -213.5 ps, TNS -39.0 ns
     - 0 on every layer
     - not run
     - 2,856,976 um of wire; composite store's gate copies 289 ps behind a net that goes round the tile column
     - top_route_3.rst
   * - top 20
     - 7f97669
     - top
     - fourth tree with the column's 31 clock crossings bridged, and its global route
     - -79.6 ps (global-route parasitics); +2.3 ps at the tree step
     - -3.31 ns
     - -68.1 ps, TNS -31.1 ns; -33.3 ps at the tree step
     - 0 on every layer
     - not run
     - 2,856,285 um of wire; not routed in detail, timing not nearly met
     - top_route_3.rst
   * - top 21
     - 7f97669 (repair after global routing switched on)
     - top
     - global route with the flow's repair; stopped
     - +0.9 ps after the repair (global-route parasitics)
     - 0
     - -68.1 ps, TNS -30.6 ns before; -46.3 ps, TNS -16.1 ns when stopped after 620 iterations
     - 0 on every layer
     - not run
     - the worst endpoint stuck from the 120th iteration; its capture branch slowed by sinks hung above the leaves
     - top_route_3.rst
   * - top 22
     - f67b96e, built again on a new machine
     - top
     - placement, and the fourth tree at six threads
     - +2.3 ps at the tree step
     - 0
     - -33.3 ps, TNS -1.11 ns at the tree step (9,988 hold buffers in all; 4,872 in the repair's last pass)
     - not run
     - not run
     - placed database byte for byte the sixth placement's; the tree's figures equal run top 20's
     - top_cts_5.rst
   * - top 23
     - df394af less the second slew repair
     - top
     - fifth tree, and global route with the flow's repair
     - +0.8 ps at the tree step; +0.2 ps after the repair at global route
     - 0
     - -30.5 ps, TNS -0.29 ns at the tree step (10,325 hold buffers in all; 1,521 in the repair's last pass); -51.9 ps, TNS -18.9 ns before the repair at global route, -30.0 ps, TNS -3.53 ns when stopped
     - 0 on every layer
     - not run
     - core_clk port registers within 627.7 to 664.9 ps at the tree step
     - top_cts_5.rst
   * - top 24
     - df394af
     - top
     - fifth tree with the second slew repair, and global route with the flow's repair (stopped)
     - +0.3 ps at the tree step; +1.5 ps after the repair at global route
     - 0
     - -30.5 ps, TNS -0.29 ns at the tree step (10,270 hold buffers in all; 1,495 in the repair's last pass); -48.8 ps, TNS -20.7 ns before the repair at global route, -29.2 ps, TNS -15.9 ns when stopped
     - 0 on every layer
     - not run
     - no slew, capacitance or fanout miss at the tree step
     - top_cts_5.rst
   * - top 25
     - e064fad, on run top 24's tree
     - top
     - global route with the clock on M5 and above, one round of the repair on read-back parasitics
     - -71.0 ps before the repair, -35.9 ps after it (global routes)
     - not read
     - -46.1 ps, TNS -12.1 ns before the repair, -0.9 ps, TNS -0.9 ps after it (global routes)
     - 0 on every layer
     - not run
     - 154,294 instances, 2,634 more than the tree step left
     - top_grt_1.rst
   * - top 26
     - e064fad, on run top 25's result
     - top
     - global route from scratch and a second round of the repair
     - -57.5 ps before the round, -20.5 ps after it (global routes)
     - not read
     - -21.2 ps before the round, +10.0 ps after it (global routes)
     - not read
     - not run
     - not read
     - top_grt_1.rst
   * - top 27
     - e064fad, make signoff from a clean clone
     - tile and top
     - the tile to sign-off (PASS); the top to global route with two rounds of the repair on read-back parasitics
     - tile +28.9 ps (sign-off); top +0.3 ps at the tree step, -73.9 ps before the repair at global route, -21.2 ps after it
     - not read
     - tile +4.4 ps SS, +3.0 ps FF (sign-off); top -30.5 ps at the tree step (10,270 hold buffers), -38.3 ps (TNS -7.08 ns) before the repair at global route, -7.6 ps (TNS -44.8 ps) after it
     - 0 on every layer, 2.892 m
     - tile 0 (sign-off); top not run
     - tile as recorded, byte for byte
     - signoff_run_1.rst
   * - top 28
     - e064fad's placement, power grid variants in a scratch copy
     - top
     - static drop analysis and one global route for each of three finer grids
     - -51.9 ps committed grid; -88.6, -79.6 and -515.4 ps with the finer grids (global routes, no repair)
     - not read
     - not read
     - 0 on every layer for all four grids
     - not run
     - drop 11.3% VDD with the committed grid; 6.4%, 4.9% and 3.9% with the finer ones (estimates)
     - top_ir_2.rst
   * - top 29
     - e064fad, make signoff from a clean clone, continued
     - top
     - detailed route, fill, final report, GDS, sign-off and the top's checks, on run top 27's global route
     - -27.5 ps func SS (sign-off); flat -195.1 ps
     - -97.4 ps (14 endpoints)
     - -6.1 ps FF, TNS -93.4 ps (44 endpoints); +6.3 ps SS; flat -15.8 ps FF
     - 0 at global route (run top 27)
     - 0 router violations; sign-off DRC 0
     - 122,927 placed cells, 20,355 um2, 44.4%; 1,267 slew misses at SS; drop 6.9%; 579.8 mW
     - signoff_run_2.rst
   * - top 30
     - e064fad's routed top (run top 29), in memory only
     - top
     - repair_design at a 30% slew margin, setup and hold repair on sign-off's parasitics, not legalized or rerouted
     - +4.0 ps (from -27.5)
     - 0
     - +1.9 ps FF (from -6.6)
     - not run
     - not run
     - 2,166 resized, 603 buffers and 215 hold buffers; slew misses 1,267 to 25 with repair_design alone
     - top_eco_1.rst
   * - top 31
     - 7b5501b's route_eco.tcl, on a copy of run top 29's routed database
     - top
     - slew, setup and hold repair on extracted parasitics, legalization, incremental global route; stopped before the detailed route (script edited during the run)
     - not read
     - not read
     - not read
     - ended congested (GRT-0115) after 4,730 s
     - not run
     - 2,178 resized, 658 buffers, 517 hold buffers; 3,771 cells legalized, at most 24.4 um moved
     - top_eco_1.rst
   * - top 32
     - a9fbf6c's placement; 144bdcf (branch wip) against a9fbf6c
     - top
     - the planned clock spine and the present tree, each at the tree step, on views of the tile's clock tree step
     - -18.5 ps (spine) against +3.9 ps at SS, functional mode
     - -0.33 ns against 0
     - -23.9 ps, TNS -0.92 ns (spine) against -14.6 ps, TNS -0.10 ns at FF; 11,165 against 9,965 hold buffers
     - not run
     - not run
     - core_clk register spread 96.8 against 170.6 ps at SS, port register skew 24.5 against 47.7 ps, no clock pin over 60 ps at TT against 117
     - top_cts_6.rst
   * - top 34
     - a9fbf6c with one launch register set per tile, fenced at each tile's west edge
     - top
     - placement, four threads; global route of a copy outside the flow
     - +120.3 ps (+76.9 before); +86.8 ps on global routes
     - 0
     - not run
     - 0 (global route of the copy, 2.605 m)
     - not run
     - 146,465 instances after repair, 43%; feed nets at most 24.9 um (410.3 before); slew misses at SS 0 at placement, 3 on global routes (1,229 before)
     - top_place_6.rst
   * - top 35
     - 8d7e1cd, launch set per tile on a span gate and a texel gate per slot
     - top
     - synthesis, floorplan and placement, four threads
     - +91.0 ps (+120.3 ps with one gate per tile)
     - 0
     - not run
     - not run
     - not run
     - 103,181 cells and 32,288 flops after synthesis (100,680 and 27,173 at 8484a71), 44%; feed nets at most 26.9 um; launch enables at most 15 loads with gates as ceil(n/24); 3 flops over 32 sinks at placement, none in the window trunk
     - top_place_7.rst
   * - tile 6
     - e24f498 (limits of baf2a53)
     - tile
     - rebuilt to GDS on a new machine, eight threads (30 min from placement), then the whole sign-off run (14 min): SIGNOFF PASS, 28 checks, with the drop limit at 0.7% and the die-area goal
     - +28.9 ps
     - 0
     - +4.4 ps SS, +3.0 ps FF
     - 0
     - 0
     - 7,429 um2 die, 62.1% of core; stage table 390.8 ps spread, the same to the tenth
     - route_eco_2.rst
   * - tile 7
     - e24f498
     - tile
     - route ECO probes on run tile 6's routed database: incremental global route in a session of its own
     - not read
     - not read
     - not read
     - 0.20% usage for 570 changed nets, 49 ms
     - not run
     - 300 buffers inserted and legalized around locked cells
     - route_eco_2.rst
   * - top 33
     - a9fbf6c's placement, power grid variants in a scratch copy
     - top
     - static drop analysis of the committed grid and four variants with a dense M8 and M9 mesh and bump pads; one global route each for the committed grid, the chosen one and the densest
     - +36.6 ps committed grid, +41.4 ps chosen grid, +15.5 ps with M5 and M6 at 5.4 um as well (global routes, ideal clock, no repair)
     - not read
     - +15.9 ps all three
     - 0 on every layer for all three
     - not run
     - drop 10.8% VDD, 11.7% VSS with the committed grid; 4.0% and 3.7% with the chosen one, about 2.4% and 2.2% expected in sign-off (estimates)
     - top_ir_3.rst
   * - tile 8
     - 255b4eb
     - tile
     - placement at three threads, outline sized from the area (80.460 x 88.560 um), before the outline was fixed
     - +121.6 ps (T9, worst stage of the table)
     - not read
     - not run
     - not run
     - not run
     - 27,768 cells, 3,629.7 um2 at synthesis (30,171 and 3,799.6 before); stage spread 144.5 ps against 189 ps, flop fanout at most 30 loads
     - stage table in signoff/pending (stage_balance)
   * - top 36
     - a9fbf6c's placement and the launch-register placement of the merge in progress; spine of this commit
     - top
     - tree step only, on views of the tile's clock tree step
     - -3.3 ps at SS, functional mode, on a9fbf6c's placement; -6.4 ps on the launch-register placement
     - -3.3 ps; -21.9 ps
     - -12.0 ps, TNS -38.6 ps at FF, 10,690 hold buffers; -15.4 ps, TNS -44.4 ps, 11,051 hold buffers
     - not run
     - not run
     - core_clk register spread 104.5 ps at SS, port register skew 21.7 ps; 46 flip-flop clock pins over 60 ps at TT; 1,248 gate copies against 1,179 by ceil(n/24) per gate, 3 flops over 32 loads (launch-register placement)
     - top_cts_7.rst
   * - tile 9
     - 8484a71 (make signoff's tile steps in a clean clone)
     - tile
     - GDS, whole sign-off run: SIGNOFF PASS, 28 checks, once the record's figures were written from this build; again PASS in make signoff of 70e4bed on the same stages
     - +15.5 ps
     - 0
     - +6.4 ps SS, +2.5 ps FF
     - 0
     - 0
     - 27,768 cells at synthesis, 7,429 um2 die, 55.9%; stage spread 148.6 ps routed; fanout at most 30; drop 0.55%; 19.5 mW
     - tile_route_4.rst
   * - top 37
     - 70e4bed in make signoff to the tree step; 932908c by hand from the same placement to global route
     - top
     - global route with two rounds of repair on global routes
     - -9.3 ps (global routes; -4.3 ps at the tree step, +44.5 ps at placement)
     - not read after the repair (-20.7 ps at the tree step)
     - +11.3 ps SS, -2.1 ps FF (TNS -2.1 ps)
     - 0 on every layer, 2.770 m
     - not run
     - 103,307 cells at synthesis, 44.1%; 10,999 hold buffers at the tree step; port registers within 25.0 ps of the mean; no flop over 32 sinks; 44 clock pins over 60 ps at TT
     - signoff_run_3.rst
   * - top 38
     - 843b746 (make signoff in a clean clone pulled to e063ec1; tile rebuilt from 7ed58aa)
     - top
     - detailed route in make signoff, 0 violations in 3,862 s; route ECO stage killed for memory
     - -58.1 ps routed before the ECO (-11.1 ps on global routes, +52.6 ps at placement)
     - -1,193.4 ps routed before the ECO
     - -27.9 ps SS, -28.2 ps FF routed before the ECO (+10.0 ps FF on global routes)
     - 0 on every layer, 2.777 m
     - 0 router violations
     - 103,307 cells at synthesis; 10,894 hold buffers at the tree step; no clock pin over 60 ps at TT at the tree step
     - signoff_run_4.rst, top_eco_2.rst
   * - top 39
     - 843b746, scratch copy of top 38's results
     - top
     - route ECO split trial: detailed route stopped on DRT-1231 after 71 min; fill, final and GDS of the router's database by hand; partial sign-off (slack, clocks, electrical, size, power, ir)
     - -58.1 ps (func, SS, 77 endpoints)
     - not read
     - -27.3 ps SS, -26.0 ps FF (30 endpoints)
     - 0
     - 0 router violations; DRC not run
     - size and clocks pass (port registers 45.3 ps, clock slew 51.1 ps at TT); 7 slew pins at SS; VDD drop 2.39%, VSS within; 564.3 mW; fanout at most 32
     - signoff_run_4.rst, top_eco_2.rst
   * - top 40
     - 843b746, top 39's routed database before the ECO
     - top
     - ``signoff run --only power,ir`` for two placements of the bump array, one and two strap pitches west of centre; grid and database unchanged
     - not read
     - not read
     - not read
     - not run
     - not run
     - two pitches west (chosen): VDD 2.21%, VSS 2.17%, both at tile pins, the input FIFO's register files 13.86 and 12.84 mV; one pitch west: VDD 2.21%, VSS item killed for memory (2.17% in its log)
     - top_ir_4.rst
   * - top 41
     - 4791d7f, top 39's routed database before the ECO
     - top
     - route ECO in three sessions (repair, detailed route, check), eight threads; route and check sessions started again by hand after an out-of-memory kill at 32.7 GB beside two sign-off runs
     - -538.0 ps after the reroute (+10.2 ps repaired, -58.1 ps before)
     - -60,137.3 ps after the reroute
     - -2.7 ps SS, -12.9 ps FF after the reroute (41 endpoints)
     - 0 (full global route, 2.80 m)
     - 0 router violations after 6 iterations, 93.1 min, 41.4 GB
     - 2,309 buffers added, 1,616 of them HB1xp67 wire buffers (the cause; delay cells now freed for the hold repair only); 2,542 slew pins after the reroute
     - top_eco_3.rst
   * - top 42
     - aafd781, clean clone
     - both
     - make signoff through the top's detailed route (0 violations, 11,185 s, 45.4 GB on thirteen threads) on a machine on which each step took 1.7 to 2.9 times as long; stopped in the route ECO stage by the end of the session
     - -11.1 ps on global routes, as top 38
     - not read
     - +10.0 ps FF on global routes
     - 0 on every layer, 2.777 m
     - 0 router violations
     - tile SIGNOFF PASS with the same figures (+15.5 ps setup, +2.5 ps hold, 0.55% drop); tile checks pass
     - signoff_run_5.rst
   * - top 43
     - 93dfc1e to the detailed route, 6dae864 from the route ECO; clean clone
     - both
     - make signoff end to end in one session: both levels to GDS with the route ECO (0 violations, router to iteration 20, timing on one thread), both sign-off runs and the project's checks
     - -39.0 ps func SS after the ECO (-43.8 before it, -8.4 on global routes); -785.8 ps shift SS from scan_en
     - -625.5 ps func SS (the ECO's own check)
     - -13.9 ps SS, -15.3 ps FF (sign-off); -9.7 ps FF (the ECO's own check)
     - 0 on every layer, 2.759 m
     - 0 router violations after the ECO (6 left by the route stage)
     - tile SIGNOFF PASS (28 checks); top SIGNOFF FAIL (24 pass; drc, clocks, record fail; slack, goals open); 2,217 ECO buffers; scan_en a chain of 86 repeaters
     - signoff_run_6.rst
