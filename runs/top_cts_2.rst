Top, sixth placement and second clock tree
==========================================

Placement: ``make top-place`` at seven threads from synthesis, with the
files of commit 162fec1 and the tile's views from its signed-off run
(commit 8295c70, ``feed_comp`` on the tile's east edge). Clock tree:
``make top-do-4_1_cts top-do-4_cts`` at eight threads on that placement,
commit 162fec1. Slack at the slow corner with placement parasitics.

A first try of these hooks ran on a placement made with the tile's
second-pass views, whose ``feed_comp`` pins stand on the west edge; its
figures decided the hooks' settings only and are not kept.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - sixth placement
   * - worst setup slack, ideal clock
     - +75.7 ps (TNS 0)
   * - cell area, utilization
     - 103,518 um2, 43%

Clock tree
----------

``flow/scripts/clock_sinks.tcl`` took 48 SRAM and 8 tile clock pins and the
124 clock gates off the clock, and moved the 21,053 gated registers onto
their root clock before the tree was built. The tool then built one
register tree for ``core_clk`` (25,338 sinks, 13 to 14 levels) and one for
``fabric_clk`` (1,618 sinks, 3 to 4 levels). Afterwards the gates became
1,612 copies of at most 24 registers each, each clocked through a buffer
from the net above its leaf buffer, and 261 leaf buffers that had driven
gated registers only were removed.

The tiles were hung against the registers' median arrival of 632.3 ps
less their insertion delay of 195.2 ps (the mean of the early and late
clock tree paths of the tile's slow view), a target of 437.1 ps at the
tile pin (``4_tile_clocks.rpt``)::

   tile 0  610.6 ps  +173.5 ps from the target (no tree net within 150 um promises better)
   tile 1  454.4 ps   +17.3 ps
   tile 2  471.2 ps   +34.0 ps
   tile 3  440.6 ps    +3.5 ps
   tile 4  449.7 ps   +12.6 ps
   tile 5  470.5 ps   +33.4 ps
   tile 6  457.9 ps   +20.8 ps
   tile 7  629.1 ps  +191.9 ps (no tree net within 150 um promises better)

Tiles 0 and 7 stand at the ends of the column, where every net of the
tree within reach arrives late and every early one is over 300 um away,
so their registers are clocked about 180 ps after the top's. The planned
spine down the trunk strip with a tap per tile row would serve them; it
is not built.

Repair after the tree::

   worst setup before repair           -248.6 ps (clock gate enables)
   setup after repair                  +0.1 ps, TNS 0
   hold before repair                  -100.8 ps over 15,602 endpoints
   hold after repair                   -27.7 ps, TNS -0.42 ns (u_window_trunk/span_delay[34]/SI), 6,317 hold buffers

Clock latency of the top's registers at SS: 504 to 771 ps on ``core_clk``
(267 ps of spread, gated registers latest) and 146 to 238 ps on
``fabric_clk``.

Global route, first try
-----------------------

``make top-do-5_1_grt`` at eight threads on this tree. The global route
itself ended with no overflow on any layer after six extra iterations
(the one net left over through iteration five was a level-8 clock net
whose buffer stood at tile 3's west edge with its eleven loads east of
the tile), 2,784,610 um of wire over 122,339 nets, in 9 minutes::

   Layer   Resource   Demand    Usage
   M2      4454135    600344    13.48%
   M3      5893827   1831173    31.07%
   M4      4465311    469545    10.52%
   M5      4628987   1005803    21.73%
   M6      3349218    193592     5.78%
   M7      3369386    228536     6.78%

The flow's repair after it then brought setup from -6.2 ps to +3.6 ps,
and found 2,976 endpoints failing hold, worst -161.4 ps at an SRAM data
pin (``u_composite_store/g_lane[3].u_bank/u_regfile/wdata_in[38]``),
TNS -36.9 ns: on global-route parasitics the clock nets reach further
than the tree's estimate did (-27.7 ps and -0.42 ns after the tree).
Hold repair took TNS to -30.1 ns in 20 minutes at one buffer a step and
was stopped. The route then ran again without the flow's repair after
global routing (``SKIP_INCREMENTAL_REPAIR``), so that the routed top shows
these hold misses at sign-off.
