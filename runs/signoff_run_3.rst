make signoff of the closure changes, the top to global route
=============================================================

Runs: in the clone of runs/tile_route_4.rst, pulled to commit 70e4bed,
``scripts/signoff.sh --through top-grt``: the tile's stages kept by their
stamps, the tile's GDS, sign-off and own checks on cores 11 to 14, and the
top from synthesis to global route on eleven threads. The top carries the
closure changes: the register copies sized for the fanout limit, one set
of feed launch registers per tile in an inclusive fence at that tile's
west edge, the clock spine with exactly ceil(n/24) gate copies, and the
power-only M8 and M9 mesh. The global route stopped in the repair that
follows it (below); after the fix (commit 932908c) the tree step and the
global route were run again by hand on the same placement, on the same
eleven threads (``make top-do-4_1_cts top-do-4_cts top-do-5_1_grt``).

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - tile's GDS, sign-off and own checks
     - 12.3 min for sign-off
     - SIGNOFF PASS; stage table, fanout, floorplan, SLVT and scan shift
       pass
   * - top synthesis
     - 154 s
     - 103,307 cells
   * - top floorplan
     - 141 s
     - pass
   * - top placement
     - 1,209 s
     - setup +44.5 ps at SS with placement parasitics and an ideal
       clock, TNS 0, no slew or capacitance miss; utilization 44.1%;
       chains 6 x 5,108 to 5,109 and 2 x 810 to 811 flops;
       ``check_floorplan.tcl`` pass
   * - top tree step
     - 567 s
     - 10,999 hold buffers, 1,065 clock buffers; figures below
   * - top global route
     - 13.3 min
     - no overflow, 2.770 m of wire; the repair stopped reading its own
       SPEF back (STA-1670 on an SRAM branch buffer's name with escaping
       backslashes)

Tree step
---------

From the tree step's database with placement parasitics, functional mode,
one corner a session (a measuring script outside the repository).

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, TNS
     - -4.3 ps, -20.7 ps
     - +156.6 ps
     - +235.9 ps
   * - hold WNS, TNS
     - +14.7 ps
     - +10.3 ps
     - -6.9 ps, -11.2 ps
   * - core_clk latency, spread
     - 505.5 to 606.3 ps, 100.8 ps
     - 377.0 to 460.9 ps, 83.9 ps
     - 303.3 to 387.1 ps, 83.9 ps
   * - port registers, latest from the mean (limit 47.15 ps)
     - +25.0 ps, 0 over
     - +15.2 ps, 0 over
     - +9.7 ps, 0 over
   * - flip-flop clock pins over 60 ps of slew
     - 325 of 32,271, worst 112.3 ps
     - 44, worst 84.5 ps
     - 29, worst 80.6 ps
   * - SRAM and tile clock pins over 60 ps
     - 0 of 40
     - 0
     - 0

``check_fanout.tcl`` on the tree step's database passes: no flop drives
more than 32 sinks, counting the scan link and the gate copies (the bank
reader's shift selects at 32), against 816 over on the routed top of
commit e064fad.

Global route
------------

After the fix, the tree step gave the same figures and the global route
the same 2.770 m with no overflow on any layer (M3 30%, M5 27% used).
The repair read its SPEF back and ran two rounds
(``5_1_grt_repair.rpt``; slack in ps, setup at SS and hold at SS and FF,
on global routes):

.. list-table::
   :header-rows: 1

   * - point
     - setup SS
     - hold SS
     - hold FF (TNS)
   * - global routes
     - -41.8
     - -11.7
     - -28.9 (-487.2)
   * - round 1, repaired
     - +2.6
     - +12.0
     - +10.0 (0)
   * - round 1, rerouted
     - -10.8
     - +11.3
     - +8.0 (0)
   * - round 2, rerouted
     - -9.3
     - +11.3
     - -2.1 (-2.1)

The repair and the new routes differ by about 12 ps of setup in each
round, as in runs/top_grt_1.rst. The hand-run steps took 20.7 minutes for
the global route and repair (8.3 GB).

Not run
-------

Slew and capacitance on global-route parasitics were not counted in this
run, and flat timing, the detailed route, the route ECO, sign-off's drop
analysis and sign-off itself have not run on this top. Clock slew at TT
fails on 44 flip-flop clock pins; their cause was not read. The
hand-run tree step and global route stand outside ``make signoff``'s
stamps, so the next ``make signoff`` in this clone runs the top again from
synthesis (its sources changed with commit 932908c).
