Top, second detailed route (routed to 0 violations)
===================================================

Run: the third clock tree (commit c652088, runs/top_cts_3.rst) routed on
commit e962496, which reserves more of M2 and M3 in the global route
(``flow/scripts/top_route_layers.tcl``). Global route at fourteen
threads, detailed route at thirteen.

Global route
------------

The first detailed route had left three quarters of its violations on
M2 and M3, where the cells' pins are reached, while global routing had
used only 13% of M2 and 31% of M3 (runs/top_route_1.rst). The platform
reserves 25% of every layer. This run reserves 65% of M2, 50% of M3 and
15% of M4 to M7, set before global routing only, so that the placer's
estimate is unchanged. The global route needed six extra iterations and
ended with no overflow on any layer (26 minutes)::

   Layer   Resource   Demand     Usage   Overflow
   M2      1943694    369187    18.99%   0
   M3      3908204   1324228    33.88%   0
   M4      4972989    717827    14.43%   0
   M5      5175702   1393911    26.93%   0
   M6      3840600    255447     6.65%   0
   M7      3871031    347026     8.96%   0
   Total  23712220   4407626    18.59%   0
   Total wirelength: 2853179 um

Against the global route of the second tree (aabb056, 25% everywhere),
demand fell on M2 from 600,344 to 369,187 and on M3 from 1,831,173 to
1,324,228 and moved to M4 and M5. The two runs differ in their trees as
well (the third has the tiles' chains and 10,145 hold buffers against
6,317), so the comparison is not of the setting alone.

Detailed route
--------------

Pin access took 14 minutes. The detailed route reached 0 violations in
its fifth iteration, after 2 hours 35 minutes in all, at a peak of
42.1 GB:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - time
   * - 0 (initial route)
     - 32,563
     - 57.7 min
   * - 1
     - 2,687
     - 60.4 min
   * - 2
     - 1,274
     - 13.5 min
   * - 3
     - 17
     - 5.1 min
   * - 4
     - 0
     - 0.1 min

After the initial route, the counts by kind and layer were::

   Viol/Layer       M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl         0      0      0      0    549      0    764      0    136      0     46      0
   EOL               0    843      0    153      0    187      0     31      0      7      0      2
   Metal Spacing   205    519      0    775      0    315      0    108      0     16      0      7
   Recheck          42   7654      0   4968      0   1588      0    428      0     65      0      5
   Short             0   1811     50    572     25    475     58   1175      9     65      2      6
   eolKeepOut        0   7080      0    641      0    891      0    255      0     29      0      6

The first route of the second tree had 43,787 at the same point, and
12,940 at 80% of its first optimization iteration where this one ended
that iteration with 2,687. The route has 2,513,430 um of wire (M2
206,593, M3 768,663, M4 406,671, M5 788,867, M6 144,819, M7 197,815) and
1,399,652 vias. check_antennas reported none, as the kit has no antenna
rules.

Fill, GDS and scan shift
------------------------

Fill and the final report ran on commit e962496. The first GDS merge
stopped on the tile, which had no layout in the merge (ADDITIONAL_GDS was
unset); with the tile's routed GDS added (5b44a3c) the merge took 38 s.
The flow's own drop analysis, fed from every top strap, gave a worst
drop of 140 mV (22.2%) on VDD at 0.31 W and an average of 13.7 mV; it is
not sign-off's figure, which feeds the grid from the bumps. The layout
picture is ``compositor_route.png``.

The scan shift on the final netlists (``make scan-shift-top``, Verilator,
commit f91557b) passed all 40 chains: 32 of 978 flops through the tiles,
six of 4,223 and two of 809 (fabric_clk), as the stitching reports give.
It took 477 s to build and 6 s to run.

Hold repair on the routed database (stopped)
--------------------------------------------

A stage that repairs hold on the routed database ahead of fill was tried
on a copy of this route (commit 2510e54). Its first version extracted
parasitics in the same session as the detailed router, and on the tile
the router then reported 518,498 violations part way through its first
iteration; on the flow's gcd example the same steps gave 5,699 and broken
connections on nets that had not been touched. Extraction alone before
the router gave the breaks, and the router alone on the routed database
found 4 violations and mended them, so the extraction was moved to a
session of its own. On gcd that version inserted 19 hold buffers, routed
38 nets again and ended with 0 violations.

At the top, the extracted parasitics gave a hold miss of 198.8 ps with a
TNS of 48.1 ns over 4,523 endpoints, the worst at the data inputs of the
composite store's register files (``u_composite_store/g_lane[2].u_bank/
u_regfile/wdata_in[38]``). The repair brought the TNS to 23.4 ns in 880
iterations and to 15.4 ns in about 2,900 (20 minutes), and then stopped
improving; the worst miss stayed at 184.2 ps from its 40th iteration on.
It was stopped after 3,450 iterations, and the stage was
taken out of the flow again, so the routed top carries the tree's repair
as it stands.

The worst path, read on the routed database with the flow's extracted
parasitics at the fast corner, shows why::

   launch  g_tile[2].u_tile/core_clk          243.2 ps (chain g_tile2.u_tile_core_clk_chain_1)
           g_tile[2].u_tile/result_comp[38]   402.8 ps (tile's clock to output 159.5 ps)
           hold37653 (HB4xp67), wdata_in[38]   463.9 ps
   capture clkbuf_8_247__f_core_clk           492.9 ps (last level of the tree)
           sram_clock_buffer_21/Y             628.2 ps (135.3 ps with its input wire)
           u_regfile/wclk                     630.3 ps
   required 630.3 + 8.0 uncertainty - 25.6 pessimism + 50.0 hold = 662.7 ps
   slack   -198.8 ps; setup slack on the same pin at the slow corner +812.1 ps

The register file's clock comes 387 ps after the tile's, and its clock
buffer is fed through a long wire from below the last level of the tree.
The data has 812 ps of setup slack to give, so the miss is not one of
setup against hold; why the repair made no progress on it was not found.
The fix belongs in the tree: an SRAM's clock buffer fed from a net whose
arrival suits the registers and tiles that write it, as the tiles' pins
are.

Flat timing
-----------

``make flat-timing`` on the routed netlists of both levels, each tile by
``read_spef -path`` with the tile's own extracted parasitics, against the
top on the tile's Liberty views (commit 08a3208; its first run stopped at
the fast corner, where the kit holds a later release of one library set
beside the one the flow reads)::

   corner mode  view       setup_ps     tns_ps   hold_ps  setup_diff  hold_diff
   slow   func  flat         -260.4   -45751.8    -153.4
   slow   func  abstract     -116.1    -3413.7    -143.8      -144.3       -9.6
   slow   shift flat         7439.0        0.0    -153.4
   slow   shift abstract     7339.6        0.0    -143.8        99.4       -9.6
   fast   func  flat          127.2        0.0    -203.7
   fast   func  abstract      269.8        0.0    -198.8      -142.6       -4.9
   fast   shift flat         7619.4        0.0    -203.7
   fast   shift abstract     7537.7        0.0    -198.8        81.7       -4.9

Flat, setup is 144 ps worse than on the views. The worst flat path runs
from a window trunk register behind a clock-gate copy, clocked at 790 ps,
to ``g_tile[0]``, the end tile, whose chained clock reaches its register
at 682 ps in the next cycle, with 977 ps of logic and wire between them.
Hold is 5 to 10 ps worse flat, as expected from a block's views.

Sign-off (not finished)
-----------------------

``signoff run signoff/compositor.toml -j 8`` on this build, with the
configuration of commit 5b44a3c, was started after the GDS merge and was
stopped before it finished; it gave no verdict and no report.json. The checks that finished::

   PASS  lock, design, bench, placement, coverage, crossings, equiv, grid,
         gatesim (24 of 24), mutants, rtl, parasitics, corners, macros, power
   OPEN  size         87318 cells (at most 54000), buffers and ties aside
   FAIL  structure    13 constant outputs not listed: out_data[243] to [255]
   FAIL  electrical   slew/func/SS: 2718 pins over; worst u_band_writer/g_queue[6].u_second_gate.u_cell/SE 0.9514 ns (at most 0.32)
                      capacitance/func/SS: 121 pins over; worst u_window_trunk/_07656_/Y 130.7 fF (at most 92.16)
                      fanout/func/SS: 6 pins over; worst clkbuf_8_102__f_core_clk/Y 62 (at most 32)
   FAIL  slack        setup/func/SS: -0.11614 ns, 106 of 66114 endpoints miss, by 3.414 ns in all
                      hold/func/SS: -0.14384 ns, 217 endpoints miss, by 9.324 ns in all
                      hold/func/TT: -0.1798 ns, 807 endpoints miss, by 21.01 ns in all
                      hold/func/FF: -0.19881 ns, 2192 endpoints miss, by 48.57 ns in all
                      (shift mode the same for hold; setup in shift passes)
   ERROR ir           power.sources: ['M9', 10.32, 809.52] lies on no wire of VDD
   PASS  exceptions, constrained, sdc (after 88 minutes)
   FAIL  clocks       port_skew/func/SS/core_clk: 0.15522 ns (at most 0.04715),
                      u_composite_store/g_lane[0].feed_word[27]$_DFF_P_/CLK at 0.8063, mean 0.6511;
                      246 of 302 port registers over (TT and FF alike)

The zero bits of the output word are now listed under ``[[allow]]``
(a run of ``--only structure`` then passes, 7 of 7), and the feed points
come from the database (``scripts/bump_sources.tcl``, commit 08a3208):
the top feed point of each strap in the earlier list lay 3.8 um beyond
the strap's end.

The DRC check splits the GDS into 519 windows. An hour into the run, and
35 minutes into the check, 94 had finished, at about three a minute, so
the check would have needed more than two hours more. The run was stopped
after about an hour and a half, once the timing audits had reported and the GDS under
the DRC had been found faulty (below); routing, LVS, drc, levels, goals,
faults and record gave no result. The finished windows' marker files, read as they stood
and not as a sign-off result, already hold 67,618 markers, most of them
on the V*.AUX.2 via rules and on M4 and M5 spacing::

   V5.M6.AUX.2  23874     LIG.S.4-5   7579     V2.M3.AUX.2  3892
   V4.M5.AUX.2   7802     M4.S.5      5630     V6.M7.AUX.2  3244
   V7.M8.AUX.2   4072     V1.S.4      1645     M5.S.5        670

The detailed router's count of 0 covers only the rules it checks. The
first three markers of each of five leading kinds in the first window
(V5.M6.AUX.2, V4.M5.AUX.2, LIG.S.4-5, M4.S.5, V2.M3.AUX.2) lie among the
top's own cells just west of the tile column (x 166 to 175 um, y 340 to
350 um, beside ``g_tile[4]``, whose west edge is at 180.3 um); they
include local-interconnect spacing (LIG.S.4-5) inside the layers of
``SDFHx1_ASAP7_75t_L`` scan flops, the flop that the tile uses 3,912
times and whose run passed DRC. Why, and whether any marker comes from a
window's edge, was not looked at. The merged GDS shows one cause: the merge
reads the kit's GDS files and then the tile's, which carries its own
copies of the kit's cells under the same names, and KLayout adds a
second cell of the same name to the first, so every kit cell of the top
held each shape twice (``SDFHx1_ASAP7_75t_L`` 598 shapes against the
kit's 299, ``INVx1_ASAP7_75t_R`` 102 against 51). The tile's GDS now
enters the merge with every cell below the tile renamed
(``flow/scripts/tile_gds_cells.py``, ``make tile-macro-gds``); sign-off's
DRC has not yet run on a GDS merged that way.

The drop check was run again on its own with the new feed points
(``--only ir,structure``, configuration of commit 08a3208), on the same
build::

   PASS  structure    7 of 7 items passed
   FAIL  ir           drop/VDD: 18.349 % (at most 2), 128 mV at u_input_fifo.g_bank[4].u_bank/u_regfile (8.5, 418.944)
                      drop/VSS: 28.862 % (at most 2), 202 mV at u_input_fifo.g_bank[4].u_bank/u_regfile (8.5, 418.944)

The worst point is an input FIFO register file on the west edge. How the
SRAMs' M4 pins join the grid through their own M5 straps was not looked
at.

Sign-off, whole run
-------------------

``signoff run -j 11 --record signoff/compositor.toml`` on the same build,
with the GDS merged from the renamed tile cells (commit 76ea075), the
configuration of commit a6e06cb, took 2 hours 39 minutes (9,517 s to the
routing check, which ran last). Verdict ``SIGNOFF FAIL``::

   PASS  lock, design, bench, structure, coverage, crossings, placement,
         equiv, gatesim (24 of 24), mutants, grid, rtl, power, parasitics,
         corners, drc (3 of 3), exceptions, constrained, sdc, macros,
         lvs (7 of 7), routing (6 of 6)                       22 checks
   OPEN  size         87,318 cells (at most 54,000)
   OPEN  slack        setup -116.1 ps func SS (106 endpoints, TNS -3.41 ns);
                      hold -143.8 ps SS, -179.8 ps TT, -198.8 ps FF
                      (2,192 endpoints, TNS -48.6 ns), shift the same for hold
   OPEN  electrical   slew: 2,718 pins over 320 ps at SS (491 at TT, 186 at FF),
                      worst 951 ps on u_band_writer/g_queue[6].u_second_gate.u_cell/SE
                      and u_head_gate.u_cell/SE; capacitance: 121 pins at SS,
                      worst 130.7 fF against 92.16 fF; fanout: 6 clock buffers,
                      worst clkbuf_8_102__f_core_clk at 62
   OPEN  clocks       port_skew 155.2 ps SS, 136.7 ps TT, 128.7 ps FF (at most 47.15)
   OPEN  ir           18.349% VDD, 28.862% VSS (at most 2)
   OPEN  goals        312.2 cycles a screen tile (at most 306)
   FAIL  levels       compositor_tile: no run of its own has judged this GDS
   N/A   frozen, antenna, rebuilt, faults (none listed), record (14 figures
         written to runs/signoff.csv)

DRC passes on the renamed merge: 0 violations, the GDS holding every
wire, via, pin and cell of the database. The deck ran 258 rules on 519
of the die's 2,592 windows of 10 um (sign-off's sample at this size);
174,589 markers lie in 22 rules that stock blocks break too, which
sign-off counts apart and does not judge (the kit has no sign-off deck).
The stopped run's markers were read from its windows' files, not from a
verdict, so how many of them came with the doubled kit cells is not
known.
LVS traces the GDS's metal and vias to every cell pin and passes; the
tile is traced to its pins and not checked inside, the SRAMs are black
boxes.

The levels check looks for the tile's own sign-off report on the same
GDS file, by its digest among the report's inputs. The tile's report of
its PASS (build of commit 8295c70) lists only its source files among its
inputs, so the check finds no run; the tile's GDS is unchanged since that
run. A new run of the tile's sign-off on the same build (configuration
of a6e06cb) gives SIGNOFF PASS, 27 checks, and lists the GDS among its
inputs; ``signoff run --only levels`` at the top then passes. The whole
top run was not repeated.

Drop check, read further
------------------------

The drop check's voltage files of the ``--only ir,structure`` run
(instance pins on M1) show the drop spread over the whole west half of
the die rather than at one spot: along y = 400 um, VSS rises from 33 mV
at the tile column (x = 216 um) to 125 mV at the west edge, and VDD falls
from 4 mV to 46 mV. Next to a feed point (x = 8.6 um, y = 20 um) VSS is
already 34 mV up while VDD is 3 mV down. Read from the database, the two
nets' grids match: the same number of straps on M5 to M9 (7 on M9, 19 on
M8, 14 on M7 a net) and of vias between each pair of layers (133 from M8
to M9, 266 from M7 to M8, 1,330 arrays from M6 to M7), and the feed
points lie on each net's own M9 straps. Why VSS drops so much more was
not found.
