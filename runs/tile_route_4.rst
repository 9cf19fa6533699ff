Tile: rebalanced stages routed and signed off
=============================================

Runs: ``scripts/signoff.sh --through tile-views`` (``make signoff``
stopped after the tile's views) in a fresh clone of commit 8484a71 with an
empty build folder, eight threads on cores 0 to 7, then by hand on that
build: the tile's GDS, ``make stage-table``, ``check_fanout.tcl``,
``check_floorplan.tcl``, ``check_slvt.tcl``, ``make scan-shift-tile`` and
the whole ``signoff run signoff/compositor_tile.toml`` at five jobs. The
build is the one that the next ``make signoff`` in that clone keeps by its
stamps, so long as the tile's inputs stay as they are.

Why
---

The signed-off tile of commit 8295c70 spread its stages by 390.8 ps
against 189 ps: the depth compare stage held about 383 ps of logic and
each over stage about 770 ps. The rebalanced RTL (commits d684648,
bed4ccc, 255b4eb) settles the order in the compare stage and runs the two
over steps as carry-save rows over T7 to T11, with the div-by-255 rounding
as ``(257*q) >> 16``. It synthesizes 4.5% smaller, so the outline, which the
flow had sized from the area, is now fixed at the RTL-freeze size (commit
8484a71), and the utilization falls from 58.1% to 55.9%.

Flow
----

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - synthesis
     - 96 s (27,768 cells)
   * - floorplan, placement
     - 71 s, 279 s
   * - clock tree, global route
     - 77 s, 222 s
   * - detailed route
     - 838 s
   * - fill, final report, views
     - 13 s, 93 s, 52 s

Stage table
-----------

Worst path into each stage at SS, from ``stage_table.tcl`` on the routed
tile with the flow's extracted parasitics; slack in ps (the full table is
``doc/stage_table.rst``).

.. list-table::
   :header-rows: 1

   * - stage
     - commit 8295c70, routed
     - commit 8484a71, placed
     - commit 8484a71, routed
   * - T1
     - +100.6
     - +157.7
     - +104.0
   * - T2
     - +163.1
     - +194.0
     - +167.1
   * - T3
     - +234.2
     - +254.9
     - +241.6
   * - T4
     - +229.3
     - +255.9
     - +248.8
   * - T5
     - +183.0
     - +147.3
     - +147.4
   * - T6
     - +425.2
     - +201.8
     - +174.5
   * - T7
     - +273.6
     - +228.1
     - +206.5
   * - T8
     - +40.4
     - +239.8
     - +221.0
   * - T9
     - +65.7
     - +123.4
     - +100.2
   * - T10
     - +47.5
     - +202.0
     - +194.0
   * - T11
     - +34.4
     - +249.9
     - +245.6
   * - spread
     - 390.8
     - 132.5
     - 148.6 (pass, limit 188.6)

The first stage, the lane coordinate and footprint offset, is now the
slowest with T9, the first rows of the second over step.

Sign-off
--------

The first whole run failed only its record check, since
``runs/signoff.csv`` held the figures of the earlier tile (30,171
synthesized cells, 19.9 mW). The figures were written again from this
build by ``signoff run --only size,routing,power,slack --record`` and
``--only placement,constrained,exceptions --record``, and the second whole
run gave SIGNOFF PASS with 28 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 8295c70
     - commit 8484a71
   * - setup, func SS
     - +28.9 ps
     - +15.5 ps (``feed_z0[14]`` to ``g_slot[0].z0_q[14]``)
   * - hold, SS and FF
     - +4.4 ps, +3.0 ps
     - +6.4 ps, +2.5 ps
   * - port register skew, SS
     - 
     - 23.2 ps (limit 47.15 ps)
   * - clock slew, TT
     - 
     - 16.1 ps (limit 60 ps)
   * - static drop
     - 0.50%
     - 0.54% VDD, 0.55% VSS (limit 0.7%)
   * - power, workload
     - 19.9 mW
     - 19.5 mW
   * - cell area
     - 4,352.6 um2
     - 4,194.5 um2
   * - wire length
     - 98,067 um
     - 92,593 um
   * - slew, capacitance, fanout
     - pass
     - pass, worst slew 207 ps, worst fanout 30
   * - DRC, LVS, routing
     - pass
     - pass

The same clone, pulled to commit 70e4bed (whose tile inputs are the same
files, so every tile stage was kept by its stamp), then ran
``scripts/signoff.sh --through top-grt``: its tile sign-off step gave
SIGNOFF PASS in 737 s, and ``make handoff HANDOFF_LEVELS=compositor_tile``
on that build wrote 13 views and the manifest in 4 s.

The project's own checks on this build: stage table pass (148.6 ps),
flop fanout pass (at most 30 loads, the lane number copies), floorplan
pass (82.134 x 90.45 um, 55.9%), SLVT 0.5%, scan shift 4 chains of 991,
991, 991 and 992 flops pass.

The routed tile is drawn in ``runs/compositor_tile_route_2.png``
(``scripts/layout_picture.sh`` on ``6_final.odb``).

Not run
-------

The tile's flat timing with the top, and the top itself on these views,
have not run. The routed figures here come from the flow's run at eight
threads; another thread count would route differently.
