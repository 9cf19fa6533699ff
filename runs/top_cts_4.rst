Top, fourth clock tree: SRAM clocks and gate copies fed by arrival
==================================================================

Run: ``make top-do-4_1_cts top-do-4_cts`` at four threads on the sixth
placement (the placement under the routed top of runs/top_route_2.rst),
three times, each in a scratch build folder. Figures are at the slow
corner with placement parasitics, from each run's log and its
``4_*_clocks.rpt`` reports.

Why
---

On the routed top the worst hold misses (-198.8 ps at the fast corner)
were at the composite store's register file inputs, written by the
tiles. The register files' clock buffers hung on the net above their
nearest leaf buffer, whatever its arrival; one such net
(``clknet_8_247__leaf_core_clk``) ran 90 um from its driver to its loads,
and six clock-gate copy buffers hung on it too, so the register file
came about 180 ps after the median register at the slow corner
(runs/top_route_2.rst). At the tree step of the routed top's tree the
same register file was clocked at 751.6 ps against a median of 632.3 ps.

What changed (``flow/scripts/clock_sinks.tcl``)
-----------------------------------------------

1. The SRAM clock pins are hung like the tiles' (``hang_srams``, one
   procedure with ``hang_tiles``): each buffer is fed from the tree net
   whose arrival comes closest to the median arrival of its clock's
   registers (no insertion behind an SRAM pin), then from a nearby net
   with the wire delay that the first choice showed, then through a
   chain of buffers if still late. The median is now taken per clock
   (``fabric_clk`` has its own for the input FIFO's write clocks).
2. A re-feed that lands further from its target than the first choice
   goes back to it (the first run moved an input FIFO write clock from
   24 ps early to 104 ps early, and a composite store register file from
   35 ps late to 81 ps early).
3. A clock buffer with more than 32 loads gets copies beside it on the
   same input (sign-off found six over 32 on the routed top): six nets
   split in runs 2 and 3.
4. Run 3 only: each clock-gate copy whose first register comes more than
   25 ps off its clock's median is fed again from a tree net within
   40 um, at most four moves a net, and goes back if it lands further
   off. 94 of 1,612 copies moved, 11 of them back. The composite store's
   copies went from +57 to +74 ps to +22 to +24 ps.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - changes
     - setup after repair
     - hold before repair
     - hold after repair
     - hold buffers in the repair's last pass
   * - routed top's tree (c652088, runs/top_cts_3.rst)
     - none
     - -3.7 ps, 1 endpoint
     - -123.0 ps, TNS -134.5 ns
     - -62.9 ps, TNS -7.52 ns, at a register file input
     - 499
   * - 1
     - 1
     - -19.8 ps, 1 endpoint (``g_tile[0].u_tile/scan_in[1]``)
     - -107.3 ps, TNS -115.8 ns
     - -36.9 ps, TNS -0.63 ns, at a scan input
     - 3,323
   * - 2
     - 1 to 3
     - -19.8 ps, same endpoint
     - -107.3 ps, TNS -113.1 ns
     - -36.9 ps, TNS -0.57 ns, same scan input
     - 3,320
   * - 3 (commit 89996e9)
     - 1 to 4
     - +0.1 ps
     - -122.1 ps, TNS -112.1 ns
     - -35.4 ps, TNS -1.08 ns, at a scan input
     - 2,948

The last column is the count that the repair's last pass reports
(RSZ-0032), not the step's total, which was not read for these runs.
The later fourth tree with the column's bridges (runs/top_route_3.rst)
had 4,872 in that pass and 9,988 in all (runs/top_cts_5.rst).

In run 3 the SRAM clocks land -31 to +44 ps from their targets (663.4 ps
for ``core_clk``, 211.5 ps for ``fabric_clk``) and the tiles -17 to
+56 ps from theirs. The worst register latency is still in the
composite store: ``g_lane[0].flight_word[37]`` is clocked at 799.6 ps
against a median of 635 to 663 ps, through a repeater that the tree
builder put on a long last-level wire (``wire37017``, 61.8 ps, nine
loads) and a gate copy buffer with a 70 ps input wire
(``clock_gate_buffer_603``). That copy was not moved; the report lists
moves only, so whether it was within 25 ps when judged or had no better
net within 40 um is not known. Commit 89996e9 holds run 3's script with two loops
moved into procedures of their own afterwards (no change of logic; not run
again).

The hold repair stops improving on a few scan links in every run (the
same endpoint from its first hundred iterations on, RSZ-0064): on run
1's tree the worst, ``u_band_writer/g_queue[9].second_data[78]/SI``, is
fed from a register on a leaf with one load (clock 356 ps at the fast
corner) and clocked through a gate copy hung 89 um from its feed net's
driver (471 ps), with one HB4 delay cell already on the link and
756 ps of setup slack. Why the repair adds no second cell was not found.

Run 3 went on to global route (runs/top_route_3.rst).
