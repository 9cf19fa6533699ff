Make signoff of the three-session route ECO, on a slower machine
================================================================

Run: ``scripts/signoff.sh --through top-gds`` (``make signoff`` stopped
after the top's GDS) in a clean clone of commit aafd781, with ``build/``
a link to an empty folder, on a machine with 15 cores of an Intel Xeon at
2.00 GHz. The tile ran on eight threads (cores 0 to 7), the top on eleven
to its global route and on thirteen in its detailed route. A CI run of
the same commit (``.ci/run``, five cores) shared cores with the tile's
first stages. The run was stopped by the end of the working session
in the route ECO stage, where the table below ends; nothing after that
point has run on this commit.

Steps
-----

From the run's log.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - the same step in the build of commit 843b746 (runs/signoff_run_4.rst)
     - result
   * - four-state simulation
     - 127 s
     -
     - pass
   * - tile, synthesis to views
     - 3,018 s (route 1,365 s)
     - 22.4 min
     - the same figures as before: 27,768 cells at synthesis, 30,422
       placed, 59.9% utilization of the 82.134 x 90.45 um outline
   * - tile's sign-off
     - 1,304 s
     - 716 s
     - SIGNOFF PASS, 27 checks passing and 7 N/A (lock, since the clone
       had no specification lock beside it; frozen, macros, antenna,
       rebuilt, levels and faults, with nothing to judge): setup
       +15.5 ps (func, SS), hold +2.5 ps at FF,
       drop 0.55%, 0 DRC violations, port registers within 23.2 ps of
       their mean, clock slew 16.1 ps, 19.5 mW on the workload
   * - tile's own checks
     - 130 s
     -
     - scan shift, floorplan, SLVT, fanout and stage table pass
   * - top synthesis
     - 301 s
     - 155 s
     - pass
   * - top floorplan
     - 155 s
     - 90 s
     - pass
   * - top placement
     - 1,999 s
     - 1,146 s
     - pass
   * - top tree step
     - 1,169 s
     - 504 s
     - 1,081 clock buffers, 10,894 hold buffers
   * - top global route
     - 2,793 s (repair 16.2 min, global route 11.8 min)
     - 1,235 s
     - no overflow, 2,776,592 um; worst slack after each repair round
       below
   * - top detailed route
     - 11,185 s (detailed route 2 h 46 min: pin access 19 min, iteration
       0 in 68.1 min, iteration 1 in 72.8 min); peak 45.4 GB on thirteen
       threads
     - 3,862 s
     - 0 violations after 6 iterations (36,492, 3,173, 1,264, 24, 2, 2,
       0; the first as in the build of commit 843b746); 2,489,775 um of
       wire, 1,417,253 vias
   * - top route ECO
     - started 17:14
     -
     - stopped by the end of the working session in its repair session;
       no figure

Global route
------------

From ``5_1_grt_repair.rpt``, worst slack and hold TNS in ps. Each line
equals the same line of the build of commit 843b746: the top's flow
inputs are the same, and so are its results up to here.

.. list-table::
   :header-rows: 1

   * - state
     - setup SS
     - hold SS
     - setup FF
     - hold FF (TNS)
   * - global routes
     - -84.3
     - -9.4
     - +225.6
     - -15.8 (-655.6)
   * - round 1, rerouted
     - -19.1
     - +15.4
     - +226.4
     - -7.0 (-7.0)
   * - round 2, rerouted
     - -11.1
     - +15.4
     - +228.6
     - +10.0 (0)

Time
----

Each step took 1.7 to 2.9 times as long as the same step on the machine
of the build of commit 843b746 (the detailed route 2.9 times, the tree
step and global route 2.3, which ran alone; placement and the tile's
sign-off ran beside other steps). At that rate the steps of
``make signoff`` after the global route (the detailed route, about
three hours here; the route ECO, whose detailed route took 93 minutes on
eight threads there; fill, final report and GDS; the top's sign-off,
2 h 32 min there) need more than the rest of one working session, so
``make signoff`` end to end runs in several invocations that go on from
the stamps, as it did for commit e064fad.
