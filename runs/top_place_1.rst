Top, first placement
====================

Run: ``make top-synth top-floorplan top-place`` at eight threads on the RTL
of commit 225bc45, with the tile's abstract views written from its placed
database (``make tile-abstract TILE_STAGE=3_place``). Figures from the
placed database at the slow corner with placement parasitics and ideal
clocks, so they are estimates; the SRAM views are typical only.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells after synthesis (the top's own, 40 macros beside)
     - 102,944
   * - placed standard cells
     - 115,608
   * - die
     - 272.16 x 779.76 um
   * - utilization
     - 48.9%
   * - worst setup slack
     - -329 ps
   * - total negative slack
     - -478 ns
   * - global placement
     - 49 minutes, routability target not reached

The failing endpoints, grouped by the units at either end::

   3609  u_bank_reader -> u_window_trunk
   1458  u_span_sequencer -> u_span_sequencer
     26  u_packet_decoder -> u_input_fifo
      1  u_window_trunk -> g_tile.u_tile

The worst path starts at one rotation select register of the bank reader
(``shift_3[7]``), whose 1,024 loads took a buffer tree of 500 ps, crosses
four select levels and then flies to the launch registers of the window
trunk in the same cycle::

   u_bank_reader.g_slot[1].u_slot/shift_3[7]$_DFF_P_/QN  57.03
   ... eight buffers ...                                  552.11
   ... four and-or levels ...                             788.83
   ... four repeaters to the trunk ...                   1202.62
   slack (VIOLATED)                                      -329.09

The sequencer's failures start at select registers of its pass loader
(``slot``, ``tile_pass``) that fan out to every slot's setup registers, with
about ten placement buffers on the way (-270 ps). The decoder's read-ready
came combinationally from the band writer's queue check and reached the
FIFO macros' read enable 156 ps late.

Global placement reported hot spots well above capacity in its routability
iterations and reverted to its best snapshot::

   [INFO GPL-0043] Average top 0.5% routing congestion: 4.7523
   [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   [WARNING GPL-0999] Revert to iter: 2384 overflow: 0.194 HPWL: 3250947798

Fixes that followed, in the RTL (commit 17f0503): a select pair per texel
and rotation level, a window register beside the banks before the flight
to the launch copies, and a spare head entry in the decoder so that the
FIFO read enable comes from a register. The sequencer's select registers
are duplicated in a later change. No global route was run, so the top has
no overflow figure yet.

Not checked in this run: clock tree, routing, hold after repair, power,
IR drop and every sign-off check after placement.
