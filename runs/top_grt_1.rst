Top, global route: the clock's layers and a repair on read-back parasitics
==========================================================================

Runs: the fifth tree's database (runs/top_cts_5.rst, run top 24: commit
df394af on the sixth placement, old power grid) taken through global
routing in scratch build folders. Probes a to d are OpenROAD scripts
run through the flow's ``run`` target; run e is ``make top-do-5_1_grt``
at eight threads with commit e064fad's configuration; run f repeats
one round of the hook on run e's result in a new session. Slack is the
worst of each corner in ps: setup at the slow corner, hold at the fast
one. None of these databases has been routed in detail.

Why
---

The flow's own repair after global routing (``SKIP_INCREMENTAL_REPAIR =
0``) re-routes each net it changes before the next step, and places one
or two hold buffers a step here: on this tree it took hold from -51.9 to
-30.0 ps in 80 minutes and was stopped (run top 23). A repair that does
not end keeps ``make signoff`` from ending. The tree step's own repair
had left hold at -30.5 ps with placement parasitics, so most of the
misses at global route are new there.

Where the misses come from
--------------------------

Probe a read each register clock pin's arrival (28,568 pins) with
placement parasitics and again on global routes. On global routes the
clock comes later: by 56.2 ps on average at the slow corner (5% of pins
under 9.5 ps, 5% over 116.3 ps, at most 200.3 ps) and by 37.8 ps at the
fast corner (at most 141.1 ps). The spread is what fails hold: within
the window trunk the shift runs from 14.9 to 132.0 ps, and its worst
path (-57.6 ps) has its capture register under a leaf buffer that
takes 74.3 ps on global routes against 21.0 ps for the launch's. The
tree step estimates every clock wire on M5 (19 ohm/um,
``flow/scripts/wire_rc.tcl``), while the global route laid clock nets
on all layers, M2 and M3 (46 and 36 ohm/um) among them.

.. list-table::
   :header-rows: 1

   * - probe
     - clock layers at global route
     - clock arrival shift, slow corner, mean / 95% / max
     - hold, global routes
     - hold TNS
   * - a
     - M2 to M7 (as the flow)
     - 56.2 / 116.3 / 200.3 ps
     - -57.6
     - -23.19 ns
   * - b
     - ``set_routing_layers -clock M4-M7``
     - 56.2 / 116.3 / 200.3 ps
     - -57.6
     - -23.19 ns
   * - c
     - ``set_routing_layers -clock M5-M7``
     - 30.0 / 65.3 / 138.6 ps
     - -60.8
     - -11.04 ns

Probe b changed nothing at all, the same figures to the last digit. With
M5 and above, the clock nets' M4 share of guide length moved to M6 (8%
and 13% of it, against 21% and 1%); guides on M1 to M3 stayed at 55%,
since they include each pin's access. The global route keeps clock nets
on M5 and above from commit e064fad (``flow/scripts/top_route_layers.tcl``).

The repair on read-back parasitics
----------------------------------

Probe d wrote the global routes' parasitics as SPEF
(``estimate_parasitics -global_routing -spef_file``, one file a
corner), switched to placement parasitics and read the SPEF back over
them with ``read_spef -corner``. The repair then times every net it
has not changed on its global route, and estimates the nets it makes or
changes from placement, with no routing inside its loop. Read back,
hold was -60.7 ps (TNS -11.5 ns) against -60.8 ps (-11.0 ns) on the
global routes themselves; ``repair_timing -hold`` took 141 seconds for
2,516 endpoints and left -4.0 ps; after legalization and an incremental
global route of the changed nets, hold on global routes was -2.8 ps
(TNS -5.3 ps), and setup -53.1 ps where it had been -48.2 ps.

``flow/scripts/grt_repair.tcl`` does this as the flow's
``POST_GLOBAL_ROUTE_TCL`` with ``SKIP_INCREMENTAL_REPAIR = 1``: each
round runs the flow's ``repair_design`` and ``repair_timing`` (setup,
then hold with the 10 ps margin), legalizes, re-routes what changed
and reads the result on global routes, and a second round follows
unless both corners meet.

.. list-table::
   :header-rows: 1

   * - run
     - point
     - setup, slow
     - hold, fast
     - hold TNS, fast
   * - e
     - global routes
     - -71.0
     - -46.1
     - -12.09 ns
   * - e
     - read back
     - -60.8
     - -46.9
     - -12.68 ns
   * - e
     - one round, new nets from placement
     - +1.2
     - -2.4
     - -3.6 ps
   * - e
     - one round, re-routed
     - -35.9
     - -0.9
     - -0.9 ps
   * - f
     - run e's result, routed again from scratch
     - -57.5
     - -21.2
     - -272.3 ps
   * - f
     - one more round, re-routed
     - -20.5
     - +10.0
     - 0

Run e: pin access 1,130 s and global route 716 s at eight threads
(eleven extra iterations against overflow, where the fifth tree's runs
with the clock on any layer took five and 7.6 minutes; no overflow at
the end, 2.892 m of wire); the repair's round 11.5
minutes, 2,725 hold endpoints, 98 setup endpoints, 1,148 slew misses
at ``repair_design``; 2,634 cells more than the tree step left. Run f's
round took about nine minutes.

Reading
-------

- One round closes hold on global routes, but leaves setup short,
  since the cells it resizes and the buffers it adds are judged on
  placement estimates: -35.9 ps after re-routing where the repair had
  read +1.2 ps. Run f shows what a second round gains from a comparable
  start (-57.5 to -20.5 ps, hold met with its margin); the flow runs two.
- The same placement routed again from scratch reads 20 ps apart in
  setup and hold (run e's last row against run f's first), so a figure
  at global route is good to about that much. Detailed routing decides.
- Holding the clock on M5 and above cost global routing about four more
  minutes and left no overflow. Its effect on detailed routing is not known.
