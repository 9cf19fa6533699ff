Top, IR drop: where the bump array is placed
============================================

Runs: ``signoff run signoff/compositor.toml --only power,ir`` on the
routed top before the route ECO, the database judged in
runs/signoff_run_4.rst (make signoff's build of commit 843b746), each in
a folder of its own with the ``[power]`` table that
``scripts/bump_sources.tcl`` writes for one placement of the array. Two
ran side by side on two cores. The grid (``flow/scripts/top_pdn.tcl``)
and the database are those of that record, and only the feed points
differ. These runs are not a sign-off: no other check ran, and the route
ECO's repair is not in the database.

Cause
-----

The centred array puts column 0 at x 22.87 um, 14.4 um east of the input
FIFO's register files (x 4.32 to 12.68 um). The eight files draw 8.4 mW
each on 243 um of the west edge, and along one column a rail has a bump
only every 86.4 um. The files that lie between two bumps of their rail
read the most: ``g_bank[4]`` on VDD (37.2 um from the nearest VDD bump,
with a VSS bump beside it) and ``g_bank[3]`` on VSS (42.1 um from the
nearest VSS bump). The same run reads a second group just below them,
the eight tiles, at 14.6 to 15.5 mV on either rail.

Choice
------

Moving the array moves only the feed points, so it changes the drop
across the M8 and M9 mesh and nothing beneath it:

- The register files are the only heavy load at the die's edge, and
  their distance from column 0 is mostly in x. Two strap pitches west
  (column 0 at x 12.07 um) is as far as the pad allows, since three
  would put a pad at x -1.33 um. Column 0's pads then overlap the files.
- A row shift trades files of one rail against the other. The files are
  30.7 um apart and a rail's bumps 86.4 um apart in one column, so for
  every row shift some file stands at least 40 um (in y) from the nearest
  bump of its rail in that column.
- The tiles take their current from the M7 pairs that cross them, and
  most of their drop lies between those pairs and their pins.

Before the runs, every placement that keeps each pad inside the die (132,
with the rail of the even squares either way) was estimated with a
resistive model of the M8 and M9 mesh alone, with the M7 straps beside
it, loaded with the instance powers of the centred run and fitted to that
run's drop at each instance. The model is not kept in the repository.
It ranked one pitch west first and two pitches west second, both with
the tiles as the worst instances, and read at least 15.5 mV on one rail
for every placement, so no placement was expected to reach 2.1%. Those two were
run. Against the runs the model read 0.5 to 1.3 mV high at the register
files and up to 0.7 mV high at the tiles. The array keeps its rows and its parity (VDD at column 0, row 0).

Results
-------

.. list-table::
   :header-rows: 1

   * - array
     - VDD, worst
     - VSS, worst
   * - centred, column 0 at x 22.87 um (runs/signoff_run_4.rst)
     - 16.7 mV (2.39%) at ``u_input_fifo.g_bank[4].u_bank/u_regfile``
       (8.5, 418.9 um)
     - 15.5 mV (2.21%) at ``u_input_fifo.g_bank[3].u_bank/u_regfile``
       (8.5, 388.2 um)
   * - one pitch west, column 0 at x 17.47 um
     - 15.4 mV (2.21%) at ``g_tile[7].u_tile`` (221.4, 58.2 um)
     - 15.2 mV (2.17%) in the analysis log; the item failed, since the
       kernel killed openroad for memory after the log's report and
       before the voltages were written
   * - two pitches west, column 0 at x 12.07 um (chosen)
     - 15.4 mV (2.21%) at ``g_tile[7].u_tile`` (221.4, 58.2 um)
     - 15.2 mV (2.17%) at ``g_tile[2].u_tile`` (221.4, 553.2 um)

From the chosen placement's run::

   PASS  power        4 of 4 items passed, 832 s
   FAIL  ir           2 of 3 items passed, 1962 s
         fail pending/*: nothing fails under the pending row compositor:ir: remove the row
   drop/VDD  2.2061 % (at most 2.3), 15.4 mV at g_tile[7].u_tile (221.387, 58.233)
   drop/VSS  2.1671 % (at most 2.3), 15.2 mV at g_tile[2].u_tile (221.387, 553.209)

The worst drop of each group of instances, in mV, from the runs'
voltage files:

.. list-table::
   :header-rows: 1

   * - group
     - centred, VDD
     - chosen, VDD
     - centred, VSS
     - chosen, VSS
   * - input FIFO register files
     - 16.73
     - 13.86
     - 15.46
     - 12.84
   * - tiles
     - 15.49
     - 15.44
     - 15.20
     - 15.17
   * - composite store register files
     - 8.72
     - 9.15
     - 8.38
     - 8.85
   * - standard cells
     - 14.05
     - 12.74
     - 13.00
     - 12.27
   * - mean over instances
     - 3.75
     - 3.63
     - 3.37
     - 3.31

One pitch west read 14.76 mV on VDD at the FIFO's register files, 0.9 mV
above the chosen placement.

Not checked
-----------

Both rails pass the top's 2.3%, but neither reaches 2.1%. The tiles now
set the worst drop, and they read within 0.05 mV of the centred run (VDD
under both placements, VSS under the chosen one), so a placement of the
array cannot lower them. Where
their drop arises between the M7 pairs and their pins was not taken
apart. The one-pitch-west run has no VSS item, and its VSS figure comes
from the log alone. A first pair of runs read no power for the tiles,
since the tile's own sign-off report was not where the top's power check
looks for it, and is not used. No sign-off of the whole design has judged
the new feed points, and the routed top after the ECO has not been
analysed.
