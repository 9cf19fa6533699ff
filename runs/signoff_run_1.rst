make signoff from a clean clone: the tile to sign-off, the top to global route
==============================================================================

Runs: ``scripts/signoff.sh --through tile-views`` in a fresh clone of
commit 77abb2d with an empty build folder, then, in the same clone
pulled to commit e064fad, ``scripts/signoff.sh --through top-grt``
(the script behind ``make signoff``; ``--through`` stops it after the
step named). Cores as the script sets them: the tile's flow on eight
threads, the top to global route on eleven, the tile's lane on four.
Commit e064fad changes only the top's configuration and hooks after
77abb2d, so the second run kept every tile stage by its stamp. The top's
detailed route, fill, final report, GDS, its sign-off and the top's own
checks have not run; the stamps left in the build folder let the next
``make signoff`` in that clone go on from the detailed route.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - four-state simulation
     - 40 s
     - pass
   * - tile synthesis to final report
     - 45 min (route 22 min, 10.5 GB)
     - pass; ``6_final.odb``, ``5_route.odb``, the LEF and the slow Liberty
       view byte for byte those of the build the tile's sign-off record
       came from
   * - tile views, one corner a session
     - 133 s
     - pass
   * - tile GDS and the renamed GDS for the top's merge
     - 14 s
     - pass
   * - tile sign-off
     - 1,676 s
     - SIGNOFF PASS: setup +28.9 ps (func, SS), hold +4.4 ps SS and
       +3.0 ps FF, IR drop 0.50%, 0 DRC violations, 0 router violations
   * - tile's own checks
     - 2 min
     - scan shift, floorplan and SLVT pass; flop fanout and the stage
       table fail, as listed in signoff/pending
   * - top synthesis
     - 299 s
     - pass
   * - top floorplan
     - 176 s
     - pass
   * - top placement
     - 1,823 s
     - pass
   * - top clock tree
     - 1,673 s
     - setup +0.3 ps, hold -30.5 ps (TNS -0.29 ns) with placement
       parasitics; 10,270 hold buffers in all
   * - top global route and repair
     - 41.6 min (pin access 13.6 min, global route 6.9 min, repair
       18.4 min)
     - no overflow, 2.892 m of wire; see below

The tree step's figures equal those of the fifth tree on the old power
grid (runs/top_cts_5.rst, run top 24) to the last digit, so the grid of
commit fd1f85f left the placement's timing as it was.

Global route and repair
-----------------------

From ``5_1_grt_repair.rpt`` (``flow/scripts/grt_repair.tcl``); slack in
ps, setup at the slow corner and hold at the fast one, each on global
routes unless said otherwise.

.. list-table::
   :header-rows: 1

   * - point
     - setup
     - hold
     - hold TNS
   * - global routes
     - -73.9
     - -38.3
     - -7,083.2
   * - round 1, read back
     - -63.8
     - -38.6
     - -7,539.5
   * - round 1, repaired (new nets from placement)
     - +2.4
     - -9.7
     - -63.4
   * - round 1, re-routed
     - -17.1
     - -7.6
     - -44.8
   * - round 2, read back
     - -5.9
     - -8.6
     - -55.8
   * - round 2, repaired
     - +0.2
     - -9.0
     - -57.6
   * - round 2, re-routed
     - -21.2
     - -7.6
     - -44.8

The first round found 2,487 hold endpoints, 71 setup endpoints and
1,135 slew misses; the second 28, 6 and 613. The second round gained
nothing: on the global routes read back as SPEF, setup reads 10 to 11 ps
better than on the same routes estimated directly (-63.8 against -73.9,
-5.9 against -17.1), so the repair stops that much short, and the few
hold misses left are ones it cannot mend. On a fresh global route of the
run's result the same comparison read -52.7 against -46.4 ps, and
``read_spef -reduce`` read the same as without; the cause of the
difference was not found. The worst setup paths are in
the warp unit's reciprocal (``u_reciprocal/g_digit[3].shifted[15]``,
-21.2 ps); the three worst hold misses all start at the input
``out_ready``, whose budget counts from a window trunk register's clock:
two collector gate copies' enables (-7.6 and -7.2 ps), clocked through
a column bridge, and ``u_collector/entry_valid_copy[18]`` (-6.0 ps).

Reading
-------

- ``make signoff`` ran from a clean clone without a hand step as far as
  it was let; the tile's part reproduced its recorded results exactly.
- The top's route, its sign-off and the top's checks need about six more
  hours (detailed route 2 h 35 min at thirteen threads on the last routed
  top, sign-off 2 h 39 min), more than was left of this working session.
- Setup at global route (-21.2 ps) is within the 20 to 45 ps that
  detailed routing gained on earlier runs, and hold at global route is
  -7.6 ps over three endpoints; neither is a sign-off figure.
