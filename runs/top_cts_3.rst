Top, third clock tree: chains of buffers to the column's end tiles
=================================================================

Run: ``make top-do-4_1_cts top-do-4_cts`` at eight threads on the sixth
placement (runs/top_cts_2.rst), twice, each written to a scratch build
folder and not to the one that holds the global route of
runs/top_cts_2.rst. A tile still more than 20 ps late after the first
two choices of feed net is fed through a chain of buffers, one every
100 um, from the tree net whose arrival plus the chain's delay comes
closest, and the chain is sized once more from the delay a stage that it
showed.

The first run, with ``flow/scripts/clock_sinks.tcl`` of commit 332da49,
is void: its search for a chain's source took any tree buffer, and the
chains of tiles 0, 2, 6 and 7 started on ``fabric_clk`` nets, so those
tiles were clocked by the wrong clock. Its figures (every tile within
31 ps, setup -343.9 ps after repair on the end tiles' ``scan_in`` pins)
came from timing across the two clocks and are not kept. The second run,
with commit c652088, which keeps the search to the tile's own clock tree,
gives these arrivals against the target of 437.1 ps at the tile pin
(``4_tile_clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - tile
     - second tree (runs/top_cts_2.rst)
     - this tree
   * - 0
     - +173.5 ps
     - -14.7 ps (chain)
   * - 1
     - +17.3 ps
     - +47.0 ps
   * - 2
     - +34.0 ps
     - -7.8 ps (chain)
   * - 3
     - +3.5 ps
     - +31.7 ps
   * - 4
     - +12.6 ps
     - +35.3 ps
   * - 5
     - +33.4 ps
     - -9.4 ps (chain)
   * - 6
     - +20.8 ps
     - -14.9 ps (chain)
   * - 7
     - +191.9 ps
     - +16.3 ps (chain)

Every tile now lies within 47 ps of its target, against 192 ps before.
Tiles 1, 3 and 4 drifted by 28 to 30 ps once the chains loaded the nets
that feed them: the tiles are hung one after another and not measured
again after the last chain. The repair after the tree brought setup to
-3.7 ps, one endpoint (``g_tile[0].u_tile/scan_in[1]``).
Hold went from -123.0 ps (TNS -134.5 ns, 15,535 endpoints) before repair
to -62.9 ps and TNS -7.5 ns after it, worst at an SRAM data input
(``u_composite_store/g_lane[0].u_bank/u_regfile/wdata_in[38]``), with
1.4% of area added; the second tree had reached -27.7 ps and -0.42 ns.
Why this tree's SRAM inputs fare worse was not analysed.
