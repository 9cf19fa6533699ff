make signoff from a clean clone, end to end: the top's route, GDS and sign-off
==============================================================================

Run: ``scripts/signoff.sh`` (the script behind ``make signoff``) in the
fresh clone of commit e064fad that ran as far as the top's global route
(runs/signoff_run_1.rst), without a pull, so that every stage through the
top's global route was kept by its stamp. Cores as the script sets them:
the top's detailed route to GDS and its sign-off on thirteen, the top's
own checks on two. The run ended with every step done and closed with
``signoff steps: 11 passed, 17 kept, 5 failed`` (fanout-tile, stage-table,
top-signoff, flat-timing, fanout-top); each failure is listed below and
in signoff/pending.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile and top stages through the top's global route
     - kept
     - stamps of runs/signoff_run_1.rst
   * - four-state simulation, the tile's own checks
     - 2.5 min
     - four-state, scan shift, floorplan and SLVT pass; flop fanout and
       the stage table fail, as listed
   * - top detailed route
     - 8,209 s (2 h 17 min; pin access 11.0 min, routing 2 h 1.5 min,
       42.6 GB at the peak)
     - 0 violations after five iterations
   * - top fill
     - 43 s
     - pass
   * - top final report
     - 1,325 s
     - pass
   * - top GDS merge
     - 41 s
     - pass
   * - top sign-off
     - 9,097 s (2 h 32 min)
     - SIGNOFF FAIL: 22 checks pass; size, ir, slack, clocks, electrical and goals open; record fails (see below)
   * - top scan shift (final netlists)
     - 547 s
     - 40 chains pass: 32 of 978 flops, six of 4,223, two of 809
   * - flat timing
     - 1,165 s
     - fails, see below
   * - top floorplan, SLVT
     - 40 s, 15 s
     - pass
   * - top flop fanout
     - 43 s
     - fails: 816 flops drive more than 32 loads, as listed

Detailed route
--------------

From ``5_2_route.log``:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0 (initial route)
     - 33,808
     - 44.0 min
   * - 1
     - 2,939
     - 55.9 min
   * - 2
     - 1,206
     - 14.3 min
   * - 3
     - 13
     - 6.9 min
   * - 4
     - 0
     - 0.3 min

2,536,295 um of wire (M2 203,628, M3 743,787, M4 386,199, M5 787,641,
M6 166,872, M7 248,165) and 1,422,724 vias. The last routed top (third
tree, runs/top_route_2.rst) took 2 h 35 min to the same 0 from 32,563
after its initial route. The flow's own drop analysis in the final
report, fed from every top strap, gives 16.2% on VDD and 14.6% on VSS at
0.31 W; sign-off's analysis from the bumps is below. The layout picture
is ``compositor_route_2.png``, made from ``6_final.odb`` by
``PICTURE_TOP_LAYER=M7 scripts/layout_picture.sh`` at 300 x 800 pixels
(M1 to M7 shown, the M8 and M9 mesh hidden).

Sign-off of the top
-------------------

From ``build/signoff/compositor`` of this run (signoff 1.6d, all checks, both
modes, SS, TT and FF; slack with extracted parasitics and the SDC's 5%
derate).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - open: setup -27.5 ps in func at SS (14 of 66,114 endpoints, TNS
       -97.4 ps), worst from ``u_bank_reader.g_slot[1].u_slot/
       base_upper_2[3]`` to ``pick_3[11]``; +175.8 ps at TT, +261.3 ps at
       FF; shift +7,349 ps at SS. Hold -6.1 ps at FF in both modes (44
       endpoints, TNS -93.4 ps), worst from ``u_packet_decoder/
       beat_data[404]`` to ``u_band_writer/g_queue[3].second_data[20]``;
       +6.3 ps at SS and +2.5 ps at TT
   * - electrical
     - open: slew over 320 ps on 1,267 pins at SS (5 at TT, 1 at FF), the
       same in both modes, worst 478.3 ps at ``u_window_trunk/_10775_/Y``;
       capacitance and fanout pass
   * - clocks
     - open: port register skew 58.6 ps at SS against 47.15 ps (4 of 302
       over; 57.3 ps at TT and 55.3 ps at FF, 2 over each), worst
       ``u_composite_store/g_lane[0].feed_word[27]``; clock slew 72.0 ps at
       TT against 60 ps on 74 of 26,956 register clock pins, worst at
       ``u_input_port/pin_data[236]``; skew 205.5 ps and latency 606.3 ps
       at SS (core_clk)
   * - ir
     - open: static drop 6.59% (46.2 mV) on VDD at an input FIFO register
       file on the west edge (8.5, 418.9 um) and 6.89% (48.3 mV) on VSS at a
       composite store register file (275.3, 454.3 um), against 2%, from
       133 feed points a rail
   * - size
     - open: 87,318 cells of the top's own, buffers and ties aside, against
       54,000
   * - goals
     - open: 312.2 cycles per screen tile against 306
   * - record
     - fails: setup, hold and power differ from runs/signoff.csv, which
       held the figures of the build of commit e962496 (-116.1 ps,
       -198.8 ps, 418.6 mW); the file was then rewritten from this build
       by ``signoff run --only slack,power --record`` (slack and power
       read the same figures again: -27.5 ps, -6.1 ps, 579.8 mW)
   * - drc
     - pass: 0 violations on 519 of 2,592 windows (198,983 markers in 22
       rules that stock blocks break too, not judged)
   * - lvs, routing, levels
     - pass; levels with the tile's PASS of this build
   * - power
     - pass: 579.8 mW on the workload, 475.4 mW of it in the SRAMs and
       tiles (each tile counted at its own run's 19.9 mW); the earlier
       record's 418.6 mW differs by about the eight tiles' 159.2 mW, but
       whether that run counted the tiles was not read
   * - other checks
     - pass: bench, structure, design, placement, crossings, coverage,
       equiv, mutants, gatesim, rtl, grid, parasitics, corners,
       exceptions, constrained, sdc, macros

Cells and area from the same report: 122,927 placed cells, 20,355 um2 of
cell area, 86,024 um2 of macros, utilization 44.4%, 2.536 m of wire.

The top's own checks
--------------------

- Flat timing (``make flat-timing``, both routed netlists, each tile by
  ``read_spef -path``) fails. Setup at SS in func: -195.1 ps flat (TNS
  -8.10 ns) against -27.5 ps on the tile's views. Hold at FF: -15.8 ps
  flat in func and -9.6 ps in shift, against -7.4 and -16.9 ps that the
  script reads on the views. The worst flat setup path runs from
  ``u_window_trunk/feed_texel[289]`` to ``g_tile[0]``'s
  ``texel_q[289]``: the feed net reaches the tile's pin through two
  placement buffers with a slow edge, and inside the tile a hold buffer
  (HB4xp67) then takes 639.4 ps. The tile's view gives that pin a fixed
  setup time that does not depend on the input's slew, so the top's own
  run cannot see it; the same feed nets carry most of the slew misses.
- Flop fanout fails: 816 flops drive more than 32 loads, as on the last
  routed top.
- Scan shift, floorplan (utilization 42.9%, 32 SRAMs facing their logic)
  and SLVT (0.7% of cells) pass.

Reading
-------

- ``make signoff`` has now run end to end from a clean checkout
  (commit e064fad): the tile's and the top's flows to GDS, both sign-off
  runs and the project's own checks, in two invocations of the script
  with no hand step between them (runs/signoff_run_1.rst for the first).
  Its exit status is a failure, since the top's sign-off and four of the
  project's checks fail, each listed in signoff/pending.
- Against the last routed top (e962496), the fifth tree and the repair
  on global-route parasitics take setup from -116.1 to -27.5 ps, hold
  from -198.8 to -6.1 ps, slew misses from 2,718 to 1,267 pins, port
  register skew from 155.2 to 58.6 ps and the drop from 28.9% to 6.9%.
- The slew misses sit on the window trunk's feed nets to the tiles, and
  the same nets make the flat setup miss, so they are the next fix; a
  probe of repair_design on this run's extracted parasitics is in
  runs/top_eco_1.rst.
