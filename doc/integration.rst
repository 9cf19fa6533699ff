Integration notes
=================

The compositor is delivered as one hardened block, ``compositor``, with
its eight ``compositor_tile`` instances and 32 SRAMs inside. Chip
integration sees the top's LEF, Liberty, netlist, GDS, SPEF and SDC. The
tile's views are internal to the block and are delivered for flat timing
only.

Clocks and resets
-----------------

``core_clk`` (1.06 GHz) and ``fabric_clk`` (900 MHz) are asynchronous to
each other and have no generated clocks inside the block. Both resets are
asynchronous active-low inputs that are synchronized inside the block, so
they need no timing at the chip level beyond a pulse of at least three
cycles of the slower running clock. Both clocks must run while a reset is
asserted, because every flip-flop has a synchronous reset. A reset of
either domain clears the stream in both; the source must start again with
a frame-start header.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget at the chip level
   * - ``in_valid``, ``in_data``
     - ``fabric_clk``
     - arrive 600 ps after the clock at the registers' mean arrival
   * - ``in_ready``
     - ``fabric_clk``
     - leaves early enough for 600 ps of outside delay
   * - ``out_valid``, ``out_data``
     - ``core_clk``
     - leave early enough for 380 ps of outside delay
   * - ``out_ready``
     - ``core_clk``
     - arrives 420 ps after the clock
   * - ``scan_*``
     - both, shift mode
     - 2 ns each way at 10 ns

Port budgets count from the mean clock arrival at the port registers, so
the chip's clock tree should meet the block's clock pins with the latency
that the block's Liberty gives. Every input is driven as by a
``BUFx4_ASAP7_75t_L`` and every output loaded with 4 fF.

Display engine
--------------

The output stream carries a screen tile's 128 words in span order. The
display engine must accept them at full rate during one pass (128 core
cycles) to keep the block at its planned rate; a slower acceptance
stretches every screen tile as the interface specification states. The
marks in bits 240 to 242 frame screen tiles and frames.

Test
----

The block has 40 scan chains: 32 in the tiles and eight of the top's own,
six on ``core_clk`` and two on ``fabric_clk``. Chains never mix clock
domains. Shift runs at 10 ns with ``scan_en`` high. Clock gates take
``scan_en`` as their test enable. Every flip-flop inverts, so a chain of
odd length returns its pattern inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flip-flops each
   * - 0 to 31, four in each tile ``k`` as ``4k`` to ``4k+3``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 978
   * - 32 to 37, ``core_clk``
     - ``scan_in[37:32]``, ``scan_out[37:32]``
     - 4,223
   * - 38 and 39, ``fabric_clk``
     - ``scan_in[39:38]``, ``scan_out[39:38]``
     - 809

The lengths are those of the stitching reports of the tile's signed-off
run and of the top's fifth placement (commit 097ea3c).

Power
-----

The power mesh is on M8 and M9. The block expects supply bumps on M9 at
the pitch stated in the IR-drop run, and shares the 3% static drop limit
as 2.3% at the top and 0.7% in each tile.
