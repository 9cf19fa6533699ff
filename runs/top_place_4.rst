Top, fourth placement
=====================

Run: ``make top-place`` at six threads on commit b27ba0c (the frozen RTL
with its register copies, the trunk strip widened to 51.84 um and the
bank channel to 47.52 um), with the tile's views from its placed
database. Figures from the placed database at the slow corner with
placement parasitics and ideal clocks, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - third placement (d83334f)
     - fourth placement (b27ba0c)
   * - standard cells after synthesis
     - 99,219
     - 100,348
   * - die
     - 272.16 x 779.76 um
     - 310.01 x 810.00 um
   * - utilization
     - 48.6%
     - 43%
   * - worst setup slack
     - +8.3 ps
     - -1,181.2 ps
   * - total negative slack
     - 0
     - -1,064 ns
   * - global placement
     - 52 minutes
     - 40 minutes, routability target not reached

The wider strips cleared the bank channel in the wire-demand map, and
the trunk strip's vertical demand spread over its width, except for the
last 5 um beside the tiles (103 tracks per micron in the map, which
spreads each net over its bounding box and so overstates a column of
pins). Setup, however, failed on a path that the floorplan made::

   u_composite_store/g_lane[1].feed_word[35]/QN                 111.6
   ... five BUFx16 wire repeaters ...                            725.9
   u_composite_store/_2370_/Y (INVx4, 123 fF, slew 283 ps)       961.2
   g_tile[1].u_tile/feed_comp[35] (slew 3,282 ps)              2,046.9
   slack (VIOLATED)                                            -1,181.2

The composite store stands in the east strip, but ``feed_comp`` entered
each tile on its west edge with the other feed ports, so each of its 56
bits per tile had to go round the tile through a channel. Commit 8295c70
moves ``feed_comp`` to the tile's east edge, facing the composite store,
and turns off the placer's routability mode, which had not reached its
target in three runs and took most of the placement time::

   [INFO GPL-0042] Number of overflowed tiles: 185628 (24.06%)
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
