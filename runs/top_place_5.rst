Top, fifth placement
====================

Run: ``make top-place`` at six threads on commit 097ea3c (the frozen RTL,
``feed_comp`` on the tile's east edge, the top's M7 offset for the tiles'
feed points, global placement without the routability mode), with the
tile's views from its placed database. Figures from the placed database
at the slow corner with placement parasitics and ideal clocks, so they
are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - fourth placement (b27ba0c)
     - fifth placement (097ea3c)
   * - utilization
     - 43%
     - 43%
   * - worst setup slack
     - -1,181.2 ps
     - -40.7 ps
   * - total negative slack
     - -1,064 ns
     - -3.8 ns
   * - global placement
     - 40 minutes
     - 20 minutes
   * - scan chains of the top
     - six of 4,223 on ``core_clk``, two of 809 on ``fabric_clk``
     - the same

With ``feed_comp`` facing the composite store, the path round the tile is
gone. The worst paths now start at ``scan_en`` and end at scan-enable
pins::

   Startpoint: scan_en (input port clocked by fabric_clk)
   Endpoint: u_span_sequencer/u_pass_loader/g_record[1].y_stored[21]$_DFF_P_
   -40.73   slack (VIOLATED)

The flow's constraints leave ``scan_en`` free, with the tester's 20% of
the period as its input delay, so that shift paths get hold repair; the
sign-off modes hold it at 0 or 1, where these paths are not timed at the
core period. The placed top is within the trial netlist's bound of -47 ps.

The vertical wire demand of this placement (``compositor_place_demand.png``;
green is free, red near the capacity of about 46 tracks per micron,
magenta over it, macros outlined in blue) stays under capacity outside
the 5 um column of pins beside the tiles::

   vertical demand, tracks per um: max 239.5, 99th percentile 134.2, mean 7.5, bins over 46: 1.6%

``compositor_place.png`` is this placement.

The global route of the fourth placement, run as ``make
top-route-trial`` on three threads, reached 16 of its 50 overflow
iterations in 50 minutes and was stopped by its time limit, so no
overflow figure came of it.
