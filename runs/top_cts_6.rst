Top, sixth clock tree: the planned spine
========================================

Runs: ``make top-do-4_1_cts top-do-4_cts`` at two threads on the placement
of commit a9fbf6c, once with the present tree (``clock_sinks.tcl``, commit
a9fbf6c) and once with the spine (``clock_spine.tcl``, commit 144bdcf on
branch ``wip``), each in a build folder of its own with the same placed
database. Figures are at the tree step with placement parasitics, each
corner read in a session of its own in the functional mode
(``compositor_func.sdc``) after the step had written ``4_cts.odb``.

Structure
---------

``core_clk`` runs from its port at mid-height of the west edge to the
middle of the trunk strip through two repeaters, then north and south
down the strip with one BUFx16f at each tile row. Each row feeds its west
side directly and its east side through two buffers at the mouths of the
channel below its tile. Each side has a register branch and a clock gate
branch, both built by the tree builder on their own nets, and a buffer of
its own for every SRAM and tile clock pin. 28 branch nets went to the tree
builder, with 84 branches in all (11 register, 17 gate copy, 48 SRAM and
8 tile branches). The clock gates became 1,601 copies of at most 24
registers within 20 um, as before, but the copies are now sinks of the
tree and not hung on it afterwards. ``fabric_clk`` has one tap at its port
with the same kinds of branch.

The register branches are very unequal: rows 3 and 4 hold 2,320 and 2,157
ungated registers on their west side, the end rows 16. After the tree the
branches were padded with 950 BUFx2 in two passes towards the latest
branch of their clock, first the east gate copies of row 0 at 663.4 ps
(SS, median arrival). The second pass overshot on row 2's registers,
which set the end at 714.7 ps. Every branch but the tiles ends within
36.4 ps of it, and every tile pin within 36.3 ps of 221.5 ps before it
(``4_clock_branches.rpt``).

Tile views
----------

The tile's views in the placement's build folder were written from the
placed tile, whose clock is ideal::

   pin("core_clk")  capacitance : 1387.9438;
   min_clock_tree_path  cell_rise values("0.00000");
   max_clock_tree_path  cell_rise values("2703.34424");

With these views the tile pins were clocked at 0.9 to 1.5 ns on both
trees, about a nanosecond after the registers, and the repair after the
tree met 21,661 hold misses up to -651 ps at the tiles' ``feed_*`` pins.
It had inserted 24,852 hold buffers and reached TNS -186 ns of
-2,281 ns after 15,560 iterations, and both runs were stopped. The
figures below therefore use views written from the tile's own clock tree
step (``make tile-do-4_1_cts tile-do-4_cts`` and ``make tile-abstract
TILE_STAGE=4_cts``), with 8.4 fF on the pin and an insertion delay of
221.5 ps (the mean of 194.5 and 248.6 ps). The tile's LEF was kept as the
placement read it. Both trees ran on the same views.

Results
-------

Latency is each register's clock latency midway between its early and
late arrival, as the constraints' mean-arrival procedure measures it. Port
registers are the 293 ``core_clk`` registers that a data input reaches
or that reach a data output (sign-off counted 302 on the routed top), and
their skew is the largest distance from their mean. Skew is OpenSTA's
``report_clock_skew``, whose worst pair ends at a tile pin on both trees.
Clock slew is over the 26,956 flip-flop clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - present tree
     - spine
   * - ``core_clk`` latency, SS
     - 540.6 to 711.3 ps (spread 170.6)
     - 606.0 to 702.8 ps (spread 96.8)
   * - ``core_clk`` latency, TT
     - 412.1 to 552.6 ps (spread 140.4)
     - 456.7 to 536.1 ps (spread 79.5)
   * - ``core_clk`` latency, FF
     - 337.9 to 460.1 ps (spread 122.2)
     - 369.8 to 440.1 ps (spread 70.2)
   * - ``core_clk`` skew (report_clock_skew), SS, TT, FF
     - 394.7, 309.2, 259.2 ps
     - 358.8, 264.9, 222.2 ps
   * - port register skew, SS
     - 47.7 ps (1 of 293 over 47.15 ps)
     - 24.5 ps (none over)
   * - port register skew, TT
     - 33.9 ps
     - 17.2 ps
   * - port register skew, FF
     - 27.3 ps
     - 12.6 ps
   * - ``fabric_clk`` latency spread, SS
     - 57.4 ps
     - 33.8 ps
   * - clock slew at TT, flip-flops
     - 98.2 ps, 104 pins over 60 ps
     - 37.8 ps, none over
   * - clock slew at TT, SRAM and tile pins
     - 243.3 ps, 13 of 40 over 60 ps
     - 26.0 ps, none over
   * - setup WNS and TNS, SS
     - +3.9 ps, 0
     - -18.5 ps, -0.33 ns
   * - hold WNS and TNS, SS
     - +5.0 ps, 0
     - -4.6 ps, -6.7 ps
   * - hold WNS and TNS, TT
     - -6.8 ps, -6.8 ps
     - -16.5 ps, -0.12 ns
   * - hold WNS and TNS, FF
     - -14.6 ps, -0.10 ns
     - -23.9 ps, -0.92 ns
   * - hold buffers
     - 9,965
     - 11,165
   * - tree builder buffers
     - 2,158
     - 1,120, and 950 padding buffers
   * - tree step time (two threads)
     - 17.1 min
     - 13.3 min

The flow's own figures at the end of the step (both corners, the flow's
constraints) are setup +3.3 ps and hold -15.9 ps (TNS -90.7 ps) for the
present tree, and setup +0.2 ps and hold -18.6 ps (TNS -0.60 ns) for the
spine. In the functional mode at SS the spine misses setup by 18.5 ps
where the flow's repair read +0.2 ps; those paths were not read.

Reading
-------

The spine balances the clock where the tool's single tree could not: the
register spread halves at every corner, every port register lies within
25 ps of the mean, and no clock pin is over the slew limit. Its latency
is set by its latest branch, the end rows' east gate copies behind the
spine's four row buffers and the bridge, so the middle rows carry up to 22
padding buffers a branch, and the second pass overshot by up to 36 ps. Hold is worse, with 12% more hold buffers and
ten times the hold TNS at FF. The padding is balanced at SS, and chains
of BUFx2 scale differently across corners from the spine's wires and the
tree builder's BUFx12 levels, so branches that match at SS drift apart at
FF. Fewer, slower padding cells (or balancing at both corners) are the
next step. The worst hold endpoints after repair are scan links
(``u_window_trunk/span_delay[310]/SI``, -18.6 ps).

Two earlier runs of the spine were not kept. In the first, each gate's
first group got a new copy where the gate itself should have served,
so the 124 original gates stayed on the port net with their enables
timed against an ungated clock (setup -556 ps before repair). In the
second, each SRAM clock buffer stood at the tap and drove up to 100 um
of wire, which gave 312 ps of slew at TT on 32 of the 40 macro clock
pins; the buffers now stand at their pins.

Not done
--------

Neither tree was routed, and no sign-off ran on either. The figures come
from placement parasitics with views of the tile's clock tree step, not
of the routed tile that sign-off uses. The spine is on branch ``wip`` and
the configuration on this branch still uses ``clock_sinks.tcl``. Flat
timing was not run.
