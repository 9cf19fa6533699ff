Top, seventh clock tree: gate copies, row padding, tile views and fences
=========================================================================

Runs: the flow's steps 4_1_cts and 4_cts, as ``make top-do-4_1_cts
top-do-4_cts`` runs them, at two threads with the spine of this commit, on two placed databases. The first is the placement of
commit a9fbf6c that ``runs/top_cts_6.rst`` used, so its figures compare
directly with the spine there. The second is a placement of the per-tile
launch registers with their fences (``feed_launch.tcl``), taken from the
merge of those registers while it was still in progress, and run with
that merge's repair margins (``SLEW_MARGIN`` 30, ``CAP_MARGIN`` 20). Both
used the tile views of the tile's clock tree step (insertion 221.5 ps at
SS). Figures are read as in ``runs/top_cts_6.rst``, one corner a session,
in the functional mode with placement parasitics.

A first run on the launch-register placement balanced in two passes
against the latest branch of each pass, as the sixth tree did, and left
its branches between 609.6 and 731.8 ps at SS, because one overshoot set
the target for all. The balancing was changed to four passes against a
fixed branch before the runs below. The gate copies and
``check_fanout.tcl`` figures of that placement come from this first run,
since the copies do not depend on the padding, and its second run gave
the same three flops over 32 loads.

Changes
-------

Gate copies. Each gate's registers on one side of one tile row are now
cut into exactly ceil(n / 24) groups by recursive bisection along the
longer side of their box, sharing the registers between the halves in
proportion to the groups on each side. The 20 um limit on a group is
gone, since it made 1.7 times as many copies over the design as the
enables were sized for. A gate now has the sum over its row sides of ceil(n / 24)
copies, and a gate whose registers lie partly inside a launch fence is
split at the fence as well.

Row padding. Each tap now drives a row buffer, and every branch of the
row but the tile hangs on it. The padding that every branch of a row
needs is placed once ahead of the row buffer, the padding that every
east branch still needs once ahead of the far bridge buffer, and each
branch keeps only its difference. Pads are spread along the line from
the feed's driver to the branch root, so that the first pad of an SRAM
branch no longer sits at the pin behind the whole wire. The balancing
runs up to four passes against the first pass's latest branch, and a
branch that overshoots is cut back. In the sixth tree the latest branch
of each pass set the target, so one overshoot held every branch back.

Tile views. A tile view whose early clock tree path is 0 stops the step
with an error that names the file. Before, the spine went on with an
insertion of 0 and hold repair met 21,661 misses at the tile pins. On
the merge's view of its placed tile (early path 0, late 2,703.3 ps) the
step now stops with that error.

Fences. A gate copy for fenced registers joins their fence group, and
after hold repair every hold buffer reached from a fenced register
through hold buffers joins that group too. The fences stay exclusive.
In a later commit the fences became inclusive regions (other cells may
stand in them) and the hold buffers' joining step was dropped, so that
the tile's post-tree script stays as it was; that form has not been
through the tree step.

Results
-------

The first two columns are on the placement of commit a9fbf6c, the third
on the launch-register placement.

.. list-table::
   :header-rows: 1

   * - figure
     - sixth tree (spine)
     - seventh tree
     - seventh tree, launch registers
   * - branches within their target, SS (``4_clock_branches.rpt``)
     - 36.4 ps of 714.7 ps
     - -14.7 to +12.5 ps of 599.5 ps
     - -16.5 to +13.3 ps
   * - padding buffers
     - 950
     - 420, 24 of them shared by a row
     - 410, 23 shared
   * - ``core_clk`` latency, SS
     - 606.0 to 702.8 ps (spread 96.8)
     - 503.2 to 607.6 ps (spread 104.5)
     - 496.2 to 592.7 ps (spread 96.5)
   * - ``core_clk`` latency, TT
     - 456.7 to 536.1 ps (spread 79.5)
     - 375.4 to 451.5 ps (spread 76.1)
     - 371.1 to 445.8 ps (spread 74.7)
   * - ``core_clk`` latency, FF
     - 369.8 to 440.1 ps (spread 70.2)
     - 302.6 to 374.0 ps (spread 71.4)
     - 299.9 to 370.6 ps (spread 70.7)
   * - ``core_clk`` skew (report_clock_skew), SS, TT, FF
     - 358.8, 264.9, 222.2 ps
     - 326.2, 242.6, 200.2 ps
     - 306.2, 230.2, 197.2 ps
   * - port register skew, SS, TT, FF
     - 24.5, 17.2, 12.6 ps
     - 21.7, 13.0, 14.1 ps
     - 20.6, 11.9, 8.2 ps
   * - clock slew at TT, flip-flops
     - 37.8 ps, none over 60 ps
     - 69.5 ps, 46 of 26,956 over 60 ps
     - 104.9 ps, 81 of 32,266 over 60 ps
   * - clock slew at TT, SRAM and tile pins
     - 26.0 ps
     - 25.8 ps
     - 25.8 ps
   * - setup WNS and TNS, SS
     - -18.5 ps, -0.33 ns
     - -3.3 ps, -3.3 ps
     - -6.4 ps, -21.9 ps
   * - hold WNS and TNS, SS
     - -4.6 ps, -6.7 ps
     - +11.0 ps, 0
     - -8.8 ps, -8.8 ps
   * - hold WNS and TNS, TT
     - -16.5 ps, -0.12 ns
     - -0.9 ps, -1.5 ps
     - -14.2 ps, -14.2 ps
   * - hold WNS and TNS, FF
     - -23.9 ps, -0.92 ns
     - -12.0 ps, -38.6 ps
     - -15.4 ps, -44.4 ps
   * - hold buffers
     - 11,165
     - 10,690
     - 11,051
   * - tree step time (two threads)
     - 13.3 min
     - 12.7 min
     - 12.3 min

The latest branch is now the east gate copies of row 7, 115 ps earlier
than in the sixth tree, because the fewer gate copies give smaller gate
trees. The clock slew at flip-flops is worse: a group of 24 registers can
now spread over a whole row side, and the worst pins (for example
``u_band_writer/g_queue[13].head_word[135]``, 95.3 ps at SS, and
``u_span_sequencer/loop_row[2]``, 127.3 ps at SS on the launch-register
placement) sit on the longest gated nets. The 60 ps figure is the team's own mark, not a limit
of the specification, and sign-off's slew limit is 320 ps.

Derate on padding
-----------------

The path of design review C2, from row 3's west registers into the bank
reader SRAM of slot 1, parity 0, column 3, was read again at SS with
placement parasitics and 5% derates. Its common clock path now ends at
``clock_row_3`` behind the row's 5 shared pads, and the reconvergence
credit is 38.5 ps (20.6 ps before). Below it stand 2 pads on the launch
side (61.1 ps before derate) and 10 on the capture side (242.5 ps), so
the derates cost about 15.2 ps of the path's setup against 39.1 ps.

Gate copies and enable fanout
-----------------------------

On the placement of commit a9fbf6c the 124 gates became 1,018 copies
(1,652 in the sixth tree) against 949 by ceil(n / 24) per gate.
``scripts/check_fanout.tcl`` on that tree still fails on 812 flops (818
before). After the two enables below, its list starts with functional
loads of 33 (the band writer's ``second_valid_copy`` registers). Two
enables of that RTL exceed 32 sinks because one register enables several
large gates:

.. list-table::
   :header-rows: 1

   * - enable register
     - gates
     - copies
     - loads
   * - ``u_window_trunk/valid_delay[4]``
     - the two launch gates (upper and lower tiles)
     - 117
     - 119, 87 over
   * - ``u_window_trunk/valid_delay[3]``
     - span gate 4 and the window gate
     - 82
     - 84, 52 over

In the merge's RTL these gates are split into per-tile launch gates and
four window gates, each with an enable register of its own, so both misses
belong to the earlier RTL.

On the launch-register placement (149 gates) the spine made 1,248 copies
against 1,179 for ceil(n / 24) per gate over the whole design. The
difference is the row sides: each per-tile launch gate (337 registers)
now gets 15 copies (against 64 for the tile's single gate of 977
registers on the sixth placement, design review C1), each window gate
(384 registers) 18 copies against 16, and the band writer queue gates
(136 registers) up to 9 against 6, because their registers spread over
two or three row sides. ``scripts/check_fanout.tcl`` on the tree
database:

::

    38      2  u_span_sequencer/issue_valid[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    34      2  u_packet_decoder/state[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    34      3  u_span_sequencer/d1_z_span[20]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    check_fanout: FAIL, 3 flip-flop outputs drive more than 32 loads

None of the three reaches a gate enable through buffers alone.
``state[2]`` and ``d1_z_span[20]`` are the two flops that commit 6e21105
copies, which the merge's placement does not yet contain.
``issue_valid[0]`` drives 38 loads through buffers, and the RTL needs one
more copy of it. Every flop behind an enable stays under 32 loads:

.. list-table::
   :header-rows: 1

   * - enable register
     - gate
     - copies
     - loads
   * - ``window_enable[0]`` to ``[3]``
     - each window gate, 384 registers
     - 18
     - 19
   * - ``valid_delay[2]``, ``valid_delay[1]``
     - span gates 3 and 2, 337 registers
     - 15
     - 18, 17
   * - ``issue_valid[2]``
     - first span gate, 337 registers
     - 15
     - 17
   * - ``launch_enable[0]`` to ``[7]``
     - each tile's launch gate, 337 registers
     - 15
     - 16

The largest enable loads are combinational: the pass loader's operand
gate enable drives 35 pins through buffers (5 copies), and the skid and
head gates of the input port and decoder 22 each. No enable needs more
RTL copies on this placement.

Fences
------

On the launch-register placement, after the tree and hold repair, each
tile's fence holds its 1,964 launch cells, 3 gates and 40 gate copies,
and 93 to 290 hold buffers (1,510 in all) reached from its registers.
``check_placement`` passed, no member
lies outside its fence, and no hold buffer that drives a tile pin is
outside a group.

Not done
--------

Neither tree was routed and no sign-off ran. The launch-register
placement is the merge's state at 21:27, before its last placement, and
its RTL lacks the copies of commit 6e21105. Flat timing and hold into
the feed pins on the tile's own netlist were not read. The tile views
are those of the tile's clock tree step, not of the routed tile.
