Top, route ECO as make signoff's stage: out of memory, and a split trial
========================================================================

Runs: make signoff's stage ``top-route-eco`` in the build of
runs/signoff_run_4.rst (``flow/scripts/route_eco.tcl`` through the flow's
run target on ``5_2_route_drt.odb``, thirteen threads, cores 0 to 12),
and a trial on a copy of that build's results in a scratch folder, with
the same script cut in two sessions (scripts outside the repository).

The stage
---------

The detailed route of the top gave 0 violations in 3,862 s, with a peak
of 45.7 GB. The ECO stage then ran on the routed database:

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - OpenRCX extraction and reading SPEF at SS and FF
     - 2.1 min
     - setup -58.1 ps at SS (TNS -1,193.4 ps), hold -27.9 ps at SS and
       -28.2 ps at FF (30 endpoints, TNS -203.5 ps), 7 pins over the slew
       limit
   * - ``repair_design -slew_margin 30``
     - 25 s
     - 1,597 pins within the margin, 1,629 buffers
   * - ``repair_timing -setup -setup_margin 10``
     - 49 s
     - 89 endpoints, 66 cells resized
   * - ``repair_timing -hold -hold_margin 10``
     - 25 s
     - 713 endpoints, 680 hold buffers; none left for the delay-cell step
   * - in memory after the repair
     - 2.4 min in all
     - setup +10.2 ps at SS, hold +14.3 ps at SS and +10.0 ps at FF, no
       slew miss; 2,309 cells added, 2,401 changed
   * - legalization, incremental global route of 4,771 nets
     - 6 s, 19 s
     - no message from the router
   * - ``detailed_route``
     - killed
     - the kernel stopped the process at 49.0 GB of resident memory,
       6 min into the first iteration (12,771 violations at 30% of it)

So the incremental global route took 19 s here, where the first run on
the top of commit e064fad spent 79 minutes in it. That run repaired about
1,300 slew misses on feed nets 232 um long; this top has 7, and the
repair's nets are short. The cost now lies in the detailed route, which
rips up a large share of the die: the new nets' guides are laid without
the existing routes (runs/route_eco_2.rst), and its first iteration meets
as many violations as a route from scratch.

The ECO's process keeps its timer, both corners' parasitics and the
resizer loaded through the detailed route, which the plain route step
does not, so at the same thread count it needs more memory than the
route step's 45.7 GB.

Split trial
-----------

On a copy of the build's results, the same script ran up to the
incremental global route and wrote the database (13 threads), and a
session of its own then ran the detailed route on it with the same
arguments at ten threads (cores 0 to 9). The first session's figures
equal the stage's above. The router's session peaked at 41.1 GB.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0
     - 43,476
     - 36 min
   * - 1
     - 1,079
     - 33 min
   * - 2
     - stopped at 40%
     - 2.4 min

The route stopped with ``[ERROR DRT-1231] Pin
u_window_trunk/feed_texel\[3265\]$_DFF_P_/SE does not have access
point``. ``route_eco.tcl`` answers that error by destroying the named
net's wires and routing again, up to four times; the trial's own script
did not, so its database was lost. Each new try costs another route of
about an hour, since the first iteration reroutes much of the die.

Open
----

- The ECO at eight threads, as ``make signoff`` now runs it, has not run.
- Before the ECO, the routed top reads 47 ps worse in setup and 38 ps
  worse in hold at FF than the global route's repair left it (-11.1 and
  +10.0 ps); the cause was not read.
- The ECO's detailed route reroutes much of the die, because the new nets'
  guides ignore the existing routes. A full global route in the ECO's
  session before its incremental mode, so that the guides see the usage,
  has not been tried.
