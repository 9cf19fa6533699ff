Top, repair on the routed database's extracted parasitics (probes and a first ECO)
==================================================================================

Runs: OpenROAD sessions on the routed top of the clean-clone build of
commit e064fad (runs/signoff_run_2.rst), reading ``6_final.odb`` with
sign-off's own extracted parasitics (``parasitics/SS.spef`` and
``FF.spef``), the kit's slow and fast Liberty and the tile's views, and
the functional SDC (``constraints/compositor_func.sdc``), on one thread.
Nothing was written back; each probe changes the design in memory only.

Why
---

Sign-off found 1,267 pins over the 320 ps slew limit at SS. Nearly all
are drivers in the window trunk (801) and placement buffers on the feed
nets to the tiles: a window trunk register's inverter drives a net that
runs along the tile column's west edge to the tile's pin, up to 232 um
(``feed_texel[4769]``: INVx2 at y = 245 um to ``g_tile[7]`` at
y = 13 um, 57 fF). The flow's repair at global route had found such
misses too (1,135 in its first round, 613 in its second) and in the
second round changed one instance.

Probe 1: repair_design alone (slow corner only)
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - step
     - pins over 320 ps
   * - as routed (sign-off's parasitics)
     - 1,267
   * - ``repair_design`` (no margin): 510 resized, 15 buffers
     - 816
   * - the same again: it reports 784 and changes nothing
     - 816
   * - ``repair_design -slew_margin 30``: 2,127 resized, 590 buffers
     - 25

The drivers it resizes go up one size at a time (INVx2 to INVx3 in the
first pass, INVx4 at the 30% margin); the margin makes it act on nets
that it otherwise counts as repaired.

Probe 2: slew, setup and hold repair on both corners
----------------------------------------------------

Both corners in one session, each with its own SPEF (``read_spef
-corner``), clocks propagated. Slack in ps:

.. list-table::
   :header-rows: 1

   * - step
     - setup SS (TNS)
     - hold FF (TNS)
     - hold SS
   * - as routed
     - -27.5 (-97.4)
     - -6.6 (-98.5)
     - +6.3
   * - ``repair_design -slew_margin 30``: 2,166 resized, 603 buffers (41 s)
     - -7.1 (-30.1)
     - -11.3 (-131.5)
     - +6.3
   * - ``repair_timing -setup -setup_margin 10``: 9 resized (53 s)
     - +10.1 (0)
     - -11.3
     - +6.3
   * - ``repair_timing -hold -hold_margin 10``: 215 hold buffers (58 s)
     - +4.0 (0)
     - +1.9 (0)
     - +19.1

The routed figures equal sign-off's setup (-27.5 ps, TNS -97.4 ps) and
come within 0.5 ps of its hold (-6.1 ps). The repaired figures are not
layout figures: nothing was legalized or rerouted, and every net that
the repair made or changed was timed without wire parasitics (EST-0027,
no estimate was set up), so they are optimistic for those nets.

First ECO on the routed database
--------------------------------

``flow/scripts/route_eco.tcl`` (commit 7b5501b's content, then in the
working tree) ran standalone through the flow's run target on a copy of
the routed database ``5_2_route.odb`` of the same build, at thirteen
threads, with OpenRCX parasitics of its own (one SPEF read for each
corner):

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - extraction, read for both corners
     - 94 s, 134 s
     -
   * - ``repair_design -slew_margin 30``
     - 40 s
     - 3,028 slew misses found, 2,178 resized, 658 buffers
   * - ``repair_timing -setup -setup_margin 10``
     - 71 s
     - 37 endpoints, 19 resized (12 by threshold voltage)
   * - ``repair_timing -hold -hold_margin 10``
     - 44 s
     - 932 endpoints, 517 hold buffers
   * - legalization of the changed cells, the rest held in place
     - seconds
     - 3,771 cells, none failed, at most 24.4 um moved, 1,293.6 um in all
   * - ``global_route -end_incremental``
     - 4,730 s
     - ended with congestion (GRT-0115), on one thread in maze routing
       for all of it

It then stopped with ``extra characters after close-brace`` before the
detailed route. The cause: OpenROAD reads a script as it runs it, and
the script's header had been edited during the run (two lines longer),
so that the reader resumed inside a line (a three-line script given a
fourth line while it waited ran that line too). Nothing about the design
follows from that stop; the run must be made again from a copy of the
script. What it did show is the incremental global route's cost in a
session of its own on the routed top: 79 minutes and congestion, where
the same command after the repair at global route took 82 s with the
global routes in memory (runs/signoff_run_1.rst's run). The slew
repair found 3,028 misses here against 1,267 at sign-off because it
counts them with its own margin.
