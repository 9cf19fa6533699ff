Top, route ECO in three sessions: the delay cells as wire buffers
================================================================

Run: ``flow/scripts/route_eco.tcl`` of commit 4791d7f through the
flow's run target (``make top-do-route-eco``), eight threads on cores 0
to 7, on the routed top of make signoff's build of commit 843b746
(runs/signoff_run_4.rst, ``5_2_route_drt.odb``). The script starts three
sessions of its own: the repair, which ends with a full global route,
the detailed route, and the check on extracted parasitics.

The first launch lost its route session to the kernel's out-of-memory
killer 25 minutes in, at 32.7 GB, while two ``signoff run --only
power,ir`` runs (runs/top_ir_4.rst) held 16 GB beside it. The route and
check sessions were then started by hand on the repair session's
database and figures, with the same script and thread count.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - repaired
     - after the reroute
   * - setup, SS
     - -58.1 ps (TNS -1,193.4 ps)
     - +10.2 ps
     - -538.0 ps (TNS -60,137.3 ps)
   * - hold, SS
     - -27.9 ps (2 endpoints)
     - +14.3 ps
     - -2.7 ps (1 endpoint)
   * - hold, FF
     - -28.2 ps (30 endpoints)
     - +10.0 ps
     - -12.9 ps (41 endpoints)
   * - pins over the slew limit
     - 7
     - 0
     - 2,542
   * - route violations
     - 0
     -
     - 0

"Repaired" is the timer's view at the end of the repair, where the new
and changed nets have no wire parasitics. The repair added 2,309 buffers
and resized 92 cells. The check session stopped the stage on the loss of
setup, so the routed database stayed in the results folder and was not
passed on.

The global route of all 142,247 nets ended with 0 overflow (2.80 m of
wire, 6 min after 9 min of pin access). The detailed route took 93.1
minutes and peaked at 41.4 GB: 36,841 violations after its first
iteration (the route stage had 36,492), 2,875 after the second and 0
after the sixth. DRT-1231 did not occur.

Cause
-----

The worst path runs from ``u_window_trunk/span_delay[1338]`` to the
launch register ``u_window_trunk/feed_x0[41]`` of tile 0, through three
wire buffers that the slew repair had inserted::

    1   15.34  358.73  202.94 1299.72 ^ wire63903/Y (HB1xp67_ASAP7_75t_R)
    2   19.49  456.12  219.01 1599.54 ^ wire63604/Y (HB1xp67_ASAP7_75t_R)
    1   21.00  485.64  324.46 1924.01 ^ wire63603/Y (HB1xp67_ASAP7_75t_R)

The script freed the ``HB*xp67`` delay cells, which the platform bars,
at its start, for the hold repair and its own delay-cell step. The slew
repair then took the smallest of them as its wire buffer: the routed
database holds 1,616 ``HB1xp67`` cells against 3 before the ECO. Each
drives a routed long wire in 200 to 320 ps with up to 486 ps of slew.

Fix
---

The delay cells are now freed after the setup repair, for the hold
repair only (commit eb0bbd4).

The full global route also gave every net new guides, so the detailed
route could not lay the routes on which the repair had been timed. Since
commit 34a0f23 the repair runs inside an incremental global route, which
guides only the changed nets again; the others keep the route stage's
guides, and every signal wire is still removed before the detailed
route. A repair session of that version on the same database (seven
threads) added 2,326 buffers, none of them a delay cell outside the hold
repair, and wrote its database in 10 minutes, against 20 with the pin
access and global route of the whole top.

For one try, the repair session timed every net on its global route
(``estimate_parasitics -global_routing``). After the full global route
that read setup -78.7 ps at SS and hold -11.5 ps at FF; after the
incremental one, +89.4 ps and -43.3 ps (2,092 endpoints), against -58.1
and -28.2 ps extracted from the routes before the ECO. Neither predicts
the routed result, so the step was dropped.
