Top, third clock tree: chains of buffers to the column's end tiles
=================================================================

Run: ``make top-do-4_1_cts top-do-4_cts`` at eight threads on the sixth
placement (runs/top_cts_2.rst), with ``flow/scripts/clock_sinks.tcl`` of
commit 332da49: a tile still more than 20 ps late
after the first two choices of feed net is fed through a chain of
buffers, one every 100 um, from the tree net whose arrival plus the
chain's delay comes closest, and the chain is sized once more from the
delay a stage that it showed. The run's database was written to a
scratch build folder, not to the one that holds the global route of
runs/top_cts_2.rst.

Tile clock pins against the target of 437.1 ps (``4_tile_clocks.rpt``):

.. list-table::
   :header-rows: 1

   * - tile
     - second tree (runs/top_cts_2.rst)
     - this tree
   * - 0
     - +173.5 ps
     - -30.8 ps (chain)
   * - 1
     - +17.3 ps
     - +17.3 ps
   * - 2
     - +34.0 ps
     - +17.6 ps (chain)
   * - 3
     - +3.5 ps
     - +3.5 ps
   * - 4
     - +12.6 ps
     - +22.9 ps
   * - 5
     - +33.4 ps
     - -21.8 ps (chain)
   * - 6
     - +20.8 ps
     - -1.1 ps (chain)
   * - 7
     - +191.9 ps
     - +20.3 ps (chain)

Every tile now lies within 31 ps of its target, against 192 ps before.
The repair after the tree then stopped at -343.9 ps of setup over 16
endpoints, worst at ``g_tile[7].u_tile/scan_in[1]``: the paths from the
top's ``scan_in`` ports to the end tiles' scan inputs, which the flow's
constraints time at the core period with the tester's 20% as input
delay, had met only because those tiles were clocked 180 ps late. In the
tile these inputs feed only scan-in pins, which shift at 10 ns; the
tile's Liberty view times them in every mode.

Hold after the repair: -34.1 ps, TNS -0.72 ns (worst at a scan-in pin,
``u_collector/g_entry[2].word[31]/SI``), with 7,776 hold buffers, against
-27.7 ps, -0.42 ns and 6,317 in runs/top_cts_2.rst.
