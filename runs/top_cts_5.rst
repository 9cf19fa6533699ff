Top, fifth clock tree: hung buffers at their drivers, port registers
=====================================================================

Runs: ``make top-do-4_1_cts top-do-4_cts`` at six threads, then ``make
top-do-5_1_grt SKIP_INCREMENTAL_REPAIR=0`` at six threads, each tree in
a scratch build folder, on the sixth placement. The top was built again
from commit f67b96e on a new machine (the tile to GDS in 49 minutes at
eight threads, the top's synthesis to placement in 46 minutes at eleven),
and the placed database came out byte for byte as before (``3_place.odb``
md5 be1ca671...). Tree-step figures are at the slow corner (setup) and
the fast corner (hold) with placement parasitics, from each run's log
and reports; global-route figures are the flow's own repair log on
global-route parasitics. None of these trees has been routed in detail.

Why
---

On the fourth tree the worst hold miss after the repair at global route
was a window trunk register whose capture branch was slowed by sinks
hung on nets above the leaves: the buffer for each hung sink stood
beside the sink, so the net above carried the whole wire to it
(``clkbuf_5_30_0_core_clk`` drove 48 fF where its neighbours drove 10 to
12, runs/top_route_3.rst). The routed top's sign-off also failed port
skew (the latest port register 155 ps after the mean against 47 ps)
and slew (2,718 pins), and the tree step already showed 753 slew misses.

What changed
------------

1. Each buffer that hangs a sink on the built tree (gate copies, tiles,
   SRAMs, the first buffer of a column bridge) stands beside the driver
   of the net it is fed from and drives the wire to its sink itself
   (``driver_place`` in ``flow/scripts/clock_sinks.tcl``); a re-feed
   moves it beside the new driver. A buffer whose feed lies across the
   tile column from its sink stays at the sink, where the column's
   bridges handle the crossing (without that rule 118 nets needed a
   bridge instead of 32, and a gate copy's buffer ended up driving a
   bridge). A chain to a far tile starts beside its source's driver.
2. Registers on port paths (those an input reaches or that reach an
   output, scan ports aside) leave the clock before the tree is built
   and hang on it afterwards in groups of at most 24 within 20 um, fed
   like an SRAM, so that they come at the median arrival of their
   clock's registers (``hang_port_registers``). 565 registers in 44
   groups; 243 gated ones stay with their gate's copies.
3. The tree step repairs slew twice, the second time with a 20% margin
   (``flow/scripts/post_cts.tcl``), see below.

Tree step
---------

.. list-table::
   :header-rows: 1

   * - tree
     - setup after repair
     - hold after repair
     - hold buffers
     - ``core_clk`` latency, min to max
     - port registers, ``core_clk`` (294)
     - port registers, ``fabric_clk`` (515)
   * - fourth (f67b96e)
     - +2.3 ps
     - -33.3 ps, TNS -1.11 ns
     - 9,988
     - 375.0 to 784.5 ps
     - 610.3 to 707.9 ps, 13 over 47.15 ps from the mean
     - 169.3 to 207.7 ps, none over
   * - fifth, items 1 and 2
     - +0.8 ps
     - -30.5 ps, TNS -0.29 ns
     - 10,325
     - 367.6 to 745.5 ps
     - 627.7 to 664.9 ps, none over
     - 183.9 to 214.1 ps, none over
   * - fifth, items 1 to 3
     - +0.3 ps
     - -30.5 ps, TNS -0.29 ns
     - 10,270
     - 367.6 to 745.5 ps
     - not read
     - not read

The fourth tree's setup and hold figures are those of
runs/top_route_3.rst (commit 7f97669) to the last digit. Hold buffers are the tree step's total (cells named ``hold*`` in
``4_cts.odb``, none of which the placed database has). An earlier
version of this table gave 4,872, 1,521 and 1,495, which are only the
count that the repair's last pass reports (RSZ-0032), and so read the
fifth tree as needing a third of the fourth's buffers where it needs
3% more. Port register arrivals are the latest arrival at each register's
clock pin (``arrival_max_rise``, every corner loaded) for the registers
that ``hang_port_registers`` selects, gated ones included; sign-off's
own count on the routed top was 302, so its set is close to but not
known to be the same. The 44 groups' judged registers landed between
28.4 ps early and 18.8 ps late against their target
(``4_port_clocks.rpt``).

Slew at the tree step
---------------------

On the fourth tree's tree step, ``repair_design`` found 535 slew
misses, and the tree step still ended with 753 (276 clock-gate ``SE``
pins up to 1.52 ns, 40 ``ENA`` pins, 437 inverter outputs in the window
trunk up to 360 ps). Run again on that database, ``repair_design``
cleared every ``SE`` and ``ENA`` miss with 41 buffers (753 to 437): the
first pass leaves the nets that its own new buffers drive. A further
pass with ``-slew_margin 20`` cleared the rest (1,012 resized, 91
buffers), for setup +2.5 ps and hold -34.4 ps against +2.3 and -33.3.
Both passes now run in the tree step, and the fifth tree's step (items
1 to 3) ends with no slew, capacitance or fanout miss on placement
parasitics.

Global route, with the flow's repair
------------------------------------

.. list-table::
   :header-rows: 1

   * - tree
     - setup after repair
     - hold before repair
     - hold after repair
   * - fourth (f67b96e)
     - +0.9 ps
     - -68.1 ps, TNS -30.6 ns, 3,464 endpoints
     - stopped: -46.3 ps, TNS -23.0 ns after 290 iterations (the earlier
       run reached TNS -16.1 ns after 620, runs/top_route_3.rst)
   * - fifth, items 1 and 2
     - +0.2 ps
     - -51.9 ps, TNS -18.9 ns, 3,022 endpoints
     - stopped: -30.0 ps, TNS -3.53 ns after 1,420 iterations and 1,284
       buffers (about 80 minutes), the worst endpoint unchanged from the
       150th iteration on
   * - fifth, items 1 to 3 (df394af)
     - +1.5 ps
     - -48.8 ps, TNS -20.7 ns, 3,432 endpoints
     - stopped: -29.2 ps, TNS -15.9 ns after 210 iterations

Both global routes of the fifth tree ended with no overflow on any layer
(2,889,434 and 2,888,878 um of wire). On df394af the repair's own slew
pass found 1,185 misses on global-route parasitics and mended them
(472 cells resized, 50 buffers). Its worst hold check before the repair
is a clock-gating check, the ``ENA`` pin of a gate copy in the
collector, and after 210 iterations a composite store register file
input written by a tile. Both runs were stopped to end the session's
runs, so neither reached the end of the repair: at its late pace (about
one picosecond of TNS an iteration) the flow's repair alone would not
clear hold in the time a run allows, and the endpoints it stops on
need a delay cell of their own, which the repair does not place.

The worst endpoint is the same window trunk register on both trees,
``u_window_trunk/feed_texel[530]``, fed through one inverter from a copy
register. At the fifth tree's step (fast corner, placement parasitics)
its launch clock reaches the copy register's gate at 310.5 ps through
``clkbuf_4_14_0_core_clk`` and its capture clock 352.3 ps through
``clkbuf_4_15_0_core_clk``, a 42 ps split between two sibling branches
of the tool's own tree with no hung sink on either path; hold met there
by 20.4 ps with 29.9 ps of reconvergence credit, and fails at global
route.
