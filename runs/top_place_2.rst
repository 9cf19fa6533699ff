Top, second placement
=====================

Run: ``make top-place`` at eight threads on commit 99f3c99, in a clean
worktree, with the tile's abstract views from its placed database. Figures
from the placed database at the slow corner with placement parasitics and
ideal clocks, so they are estimates.

.. list-table::
   :header-rows: 1

   * - figure
     - first placement (225bc45)
     - second placement (99f3c99)
   * - standard cells after synthesis
     - 102,944
     - 104,226
   * - utilization
     - 48.9%
     - 49%
   * - worst setup slack
     - -329 ps
     - -144.7 ps
   * - total negative slack
     - -478 ns
     - -89.6 ns
   * - failing endpoints
     - 5,094
     - 1,398
   * - global placement
     - 49 minutes
     - 49 minutes, routability target not reached

Failing endpoints by the units at either end::

   1216  u_bank_reader -> u_window_trunk
    141  u_span_sequencer -> u_span_sequencer
     21  u_band_writer -> u_packet_decoder
     20  u_band_writer -> u_band_writer

The window register took the flight out of the rotation's cycle, but the
worst path still starts at a rotation select that drives hundreds of bits
through a buffer tree::

   u_bank_reader.g_slot[1].u_slot/shift_eight[63]$_DFF_P_/QN   57.2
   ... five buffers, fanout 28 to 32 ...                       401.1
   ... four and-or levels ...                                   641.9
   ... four repeaters ...                                       998.1
   slack (VIOLATED)                                            -144.7

The synthesized netlist held two select registers per slot where the RTL
has 112: ``keep`` stood on the declarations, which synthesis ignores when
it merges equal registers. Commit a1875e7 puts ``keep`` on each copy's
block (a check synthesis of the bank reader keeps all 112) and carries the
sequencer's select copies and loader pipeline, which answer the 141
sequencer endpoints. The band writer's queue state now reaches the
decoder's row lookahead 31 ps late; that path is not yet changed.

Global placement again reverted to its best snapshot at overflow 0.194
after its routability iterations did not reach their target. No global
route was run, so the top has no overflow figure. A third placement on
a1875e7 is the next run.
