Top, fourth clock tree at global route; the tile column's crossings
===================================================================

Runs: ``make top-do-5_1_grt`` at eight to ten threads on the trees of
runs/top_cts_4.rst and on two more trees below, each in a scratch build
folder. Timing is read in an OpenROAD session of its own on each
``5_1_grt.odb`` with global-route parasitics (``estimate_parasitics
-global_routing``), both corners loaded, propagated clocks; the global
route step repairs nothing (``SKIP_INCREMENTAL_REPAIR``), so these are
the tree step's repair on real routes. None of these trees has been
routed in detail.

Global route of the fourth tree
-------------------------------

On run 3 of runs/top_cts_4.rst (commit 89996e9): no overflow on any
layer, 2,856,976 um of wire (2,853,179 um on the routed top's tree),
26 min 43 s at ten threads, 6.1 GB. Setup -86.0 ps (TNS -3.99 ns) and
hold -213.5 ps (TNS -39.0 ns), against -144.0 ps (TNS -5.97 ns) and
-234.4 ps (TNS -59.6 ns) read the same way on the routed top's global
route.

The worst hold checks were now the clock-gating checks of the composite
store's gate copies: a copy buffer, ``clock_gate_buffer_640``, was 289 ps
after its feed net's driver at the fast corner. That net,
``clknet_8_214__leaf_core_clk``, is driven from x = 178 um, just west of
the tile column (x 180.3 to 262.5 um), and all eleven of its loads stand
east of it at x = 265 to 268 um, in the composite store. The tiles take
M1 to M6 over the whole column and the top routes no higher than M7,
whose tracks run along the column, so the global route took the net down
to the channel between ``g_tile[3]`` and ``g_tile[4]`` (y 400.7 to
409.3 um) and back: 432 um of guides for 90 um of distance. The tree
builder and the placement estimate take that wire as straight, so no
step before global route sees it.

Bridges across the column
-------------------------

``bridge_column_crossings`` (``flow/scripts/clock_sinks.tcl``, commit
7f97669, whose one procedure for a clock buffer and its net came
after these runs with no change of logic) runs after
the tree and the clock-gate copies are built: each clock net whose loads
lie across the column's middle line from its driver gets a buffer at the
near mouth of the channel nearest its path and one at the far mouth, the
far one driving the far loads, so the crossing is a straight wire that
the estimate sees. The near buffer is then fed from the net, or from one
above it on the same side, whose arrival brings the far loads back
nearest their arrival before the bridge, and goes back if that lands
them further off. The tile and SRAM clocks and their chains now take
their feed nets from their own side of the column only.

On the sixth placement 31 clock nets crossed (27 last-level nets, four
above), through the channels at y = 206.9, 306.0, 405.0, 504.1 and
603.2 um. Before the bridges the estimate put their far loads at 482 to
618 ps; with them, still fed from the same net, at 567 to 856 ps; each
near buffer was fed again from a net one to three levels up, which
predicted them within 20 ps of before (``4_column_crossings.rpt``).

.. list-table::
   :header-rows: 1

   * - tree
     - tree step, after repair (placement parasitics)
     - global route, setup
     - global route, hold
   * - routed top's (c652088)
     - setup -3.7 ps; hold -62.9 ps, TNS -7.52 ns
     - -144.0 ps, TNS -5.97 ns
     - -234.4 ps, TNS -59.6 ns
   * - fourth, run 3 (89996e9)
     - +0.1 ps; -35.4 ps, TNS -1.08 ns
     - -86.0 ps, TNS -3.99 ns
     - -213.5 ps, TNS -39.0 ns
   * - fourth with bridges (7f97669 less the last change below)
     - +2.3 ps; -59.2 ps, TNS -6.04 ns (1,083 hold buffers in the repair's last pass; the total was not read)
     - -81.7 ps, TNS -4.93 ns
     - -81.2 ps, TNS -47.0 ns
   * - fourth with bridges, bridge buffers as chain sources (7f97669)
     - +2.3 ps; -33.3 ps, TNS -1.11 ns (9,988 hold buffers in all, 4,872 in the repair's last pass)
     - -79.6 ps, TNS -3.31 ns
     - -68.1 ps, TNS -31.1 ns

With the bridges the worst hold miss at global route falls from 213.5 ps
to 81.2 ps, and with the bridge buffers as chain sources to 68.1 ps (TNS
-31.1 ns against -59.6 ns on the routed top's tree); setup is -79.6 ps.
Both global routes with bridges have no overflow (2,856,432 um and
2,856,285 um of wire).
In the first run with bridges the composite store's register files came
95 ps late at the tree step: their chains could start only from the
tree builder's own buffers, which on the east side all hang behind a
bridge, so the far bridge buffers became chain sources too (the last
row).

The worst hold paths on the last tree run between the window trunk's own
registers (``g_copy[0].copy_window[818]`` to ``feed_texel[530]``,
-68.1 ps), and on the tree before it from a bank reader register to a
window trunk copy register (-81.2 ps). These timing figures are not
nearly met, so no detailed route was started on these trees. The
global route step does no repair: a hold repair there on the routed
top's tree had taken 20 minutes to go from -161 ps to TNS -30 ns of
-37 ns, one buffer at a time (``flow/compositor/config.mk``).

Slew at the tree step
---------------------

Read on the first tree with bridges (placement parasitics,
``report_check_types -max_slew``), 753 pins are over the 320 ps limit
after the tree step's own design repair: 276 clock-gate ``SE`` pins (the
worst 1.52 ns on ``u_band_writer/g_queue[7].u_head_gate.u_cell``), 40
``ENA`` pins and 437 driver outputs up to 360 ps, most in the window
trunk. The scan-enable net that sign-off names on the routed top,
``net37107``, is one BUFx3 driving 28 loads with 59 fF of wire, over
302 um. So the electrical misses are there before routing; why the
repair leaves them was not found.

The flow's repair after global routing, tried on the last tree
--------------------------------------------------------------

``make top-do-5_1_grt SKIP_INCREMENTAL_REPAIR=0`` at seven threads, in a
scratch build folder, on the tree of commit 7f97669 (the configuration
keeps the repair off; this run overrode it on the command line). Pin
access took 19 minutes and the global route 6, again with no overflow.
The repair then met setup (+0.9 ps, from 97 endpoints) and went on to
hold: from -68.1 ps and TNS -30.6 ns over 3,464 endpoints to TNS
-16.1 ns after 620 iterations (about 28 minutes), inserting one or two
buffers an iteration, with the worst endpoint stuck at -46.3 ps from its
120th iteration on. It was still running when this record was written,
and no result of it is kept.

That endpoint, ``u_window_trunk/feed_texel[530]``, is fed from
``g_copy[0].copy_window[818]`` through one inverter. Read on the global
route without the repair (fast corner), its launch clock reaches the
register at 434.8 ps through the branch under ``clkbuf_4_14_0_core_clk``,
and its capture clock at 579.5 ps through the one under
``clkbuf_4_15_0_core_clk``, whose nets below are loaded with the sinks
hung after the tree: ``clkbuf_5_30_0_core_clk`` drives 48 fF where its
neighbours drive 10 to 12 fF (three bridges were fed from its net), and
``clkbuf_8_244__f_core_clk`` takes 69 ps. Every sink hung on a net above
the leaves slows the whole subtree below it, which the tree builder had
balanced without it.
