Top, third placement
====================

Run: ``make top-place`` at eight threads on commit d83334f (RTL of commit
a1875e7, the scan chains stitched after global placement), with the tile's
abstract views written from its placed database. Figures from the placed
database at the slow corner with placement parasitics and ideal clocks, so
they are estimates; the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - second placement (99f3c99)
     - third placement (d83334f)
   * - standard cells after synthesis
     - 104,226
     - 99,219
   * - die
     - 272.16 x 779.76 um
     - 272.16 x 779.76 um
   * - utilization
     - 49%
     - 48.6%
   * - worst setup slack
     - -144.7 ps
     - +8.3 ps
   * - total negative slack
     - -89.6 ns
     - 0
   * - scan chains of the top
     - not stitched
     - six of 4,169 or 4,170 flops on ``core_clk``, two of 793 on ``fabric_clk``
   * - global placement
     - 49 minutes, routability target not reached
     - 52 minutes, routability target not reached

The rotation select copies now survive synthesis, and the bank reader to
window register group that held 1,216 failing endpoints is met. The worst
path runs from a bank port's kept word through the rotation's and-or
levels and four repeaters to a window register::

   u_bank_reader.g_slot[1].u_slot/g_parity[1].g_column[3].u_port.kept_word[76]/QN   125.2
   ... four OA22 levels ...                                                          471.7
   ... four repeaters down the bank channel ...                                      775.2
   u_window_trunk/g_copy[0].copy_window[780]/D                                       866.0
   slack (MET)                                                                          8.3

The placed top meets the trial netlist's bound of -47 ps; the tile met it
at +41.9 ps on commit 67ad6c0.

Routability
-----------

Global placement again reverted to its best snapshot without reaching its
routability target::

   [INFO GPL-0042] Number of overflowed tiles: 171665 (26.31%)
   [INFO GPL-0047] Routability iteration weighted routing congestion: 1.3287
   [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.

A global route of the placed database (``make top-route-trial``) did not
finish its overflow iterations in 20 minutes and was stopped. The wire
demand of the placed nets (``scripts/wire_demand.tcl`` and
``scripts/wire_demand.py``, each net's length spread over its bounding
box) shows where the vertical layers run out, in tracks per micron
against about 46 available on M3, M5 and M7 after derating::

   vertical demand, tracks per um: max 160.5, 99th percentile 89.9, mean 9.3, bins over 46: 3.9%
   column means west to east, 5 um each: ... 20 24 13 28 28 15 32 5 4 4 18 26 11 16 29 85 35 1 1 ...

Horizontal demand stays under 24 tracks per micron everywhere. The
vertical overflow lies in the last 5 um of the trunk strip beside the
tile column, over the column's full height (85 tracks per micron on
average), and in the bank channel at mid-height where the rotation sits.
The window reaches every tile, so at least one feed width (1,035 wires)
crosses every gap between two tiles, and the 30.24 um trunk strip offers
about 1,390 vertical tracks in all. Commit ff30b01 widens the trunk strip
to 51.84 um and the bank channel to 47.52 um.

The map of this run is not kept; ``compositor_place_demand.png`` now
shows the fifth placement's (top_place_5.rst).
