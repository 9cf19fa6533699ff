Design review
=============

The plan was reviewed before design work by reading it against the
requirements, working concrete cases through it and recomputing its
budgets. A second reading of the plan added the cases R1 to R6. Each row
gives the failing case, its severity, the fix (or why there is none) and
the bench run or layout run that covers it. Bench runs are named as
``signoff`` prints them (``test=NAME`` of ``tb/compositor_tb.sv``).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Four unit-step layers need 4 x 33 rows x 2 beats = 264 beats per
       screen tile, 311 core cycles at 900 MHz against the 306 that the
       panel rate allows. The 33rd row is shared with the next screen-tile
       row and cannot stay on chip.
     - serious
     - None within the stated stream width, fabric clock and SRAM count.
       The band keeps its horizontal overlap, so only two new segments
       per row are sent. The miss is carried as a conflict between
       requirements (see R2).
     - ``test=workload``, figure ``cycles_per_screen_tile``
   * - 2
     - With every span reading all 16 single-port banks, the 64 to 66
       writes per bank per screen tile found no free cycle.
     - serious
     - Each bank's last word is kept, so a unit-step span reads two of
       four word columns (2.5 on average, with the first span of a row
       reading all four). Writes wait in a two-entry queue per bank and
       use the free cycles. The stream sends a pass's rows in turn across
       its slots, since one slot's 66 beats alone need 42% of its banks'
       cycles where 37% are free.
     - ``test=workload`` (stall count printed)
   * - 3
     - Band writes were not ordered against reads. A long ``out_ready``
       stall let the stream overwrite banks still in use, and after an
       ``in_valid`` gap a span could read a row still queued.
     - serious
     - Each pass owns a buffer half. A pass's beats are written only after
       the earlier pass on that half has issued its last span, and the
       pass starts only when all its beats are in the banks.
     - ``test=long_stall``, ``test=gaps``, ``test=random_ready``
   * - 4
     - At a source step of 0.898 from column 100.0, lanes 1 and 7 needed
       offset -1, and a re-issue saw the same offset, so they were never
       served.
     - serious
     - The window base ``A`` is chosen per issue from the lowest and
       highest unserved lanes, which always serves the lowest.
       Single-issue range 4/7 to 10/7.
     - ``test=steps`` (0.57, 0.9, 1.0, 1.43, 0.5, 1.6, rotated, mirrored)
   * - 5
     - An over step with its 10x8 multiply, add and round took about
       1,000 ps against 915 ps, while rounding-only stages took 200 ps.
     - serious
     - One stage per lerp, two per over step, and the port budgets
       counted in T0 and T11.
     - stage-balance table from routed timing at SS
   * - 6
     - 27,000 cells at 0.13 um2 fill 3,510 of the 3,589 um2 that the
       planned outline gives at 58%, and scan adds about 290 um2.
     - serious
     - The outline is set from the cell area after the scan swap.
     - floorplan check on the placed tile
   * - 7
     - The drain runs beside the first pass only. At the panel's average
       ``out_ready`` duty of 0.42, a four-layer screen tile takes 435
       cycles.
     - serious
     - None, since the SRAM count is fixed. The interface specification
       requires the display engine to accept a screen tile's 128 words
       within one pass and gives the rate for a duty ``f``.
     - ``test=toggle``, ``test=random_ready``
   * - 8
     - A registered ``out_ready`` sent a word twice after 0, 1, 1 and lost
       one after 1, 0.
     - serious
     - ``out_ready`` is the load enable of the output register and a
       two-entry skid buffer in the same cycle.
     - ``test=toggle``, ``test=random_ready``
   * - 9
     - A reset of one domain alone lost the framing: after a core reset
       the decoder read a texel beat as a header, and after a fabric
       reset the core waited for beats that were gone.
     - serious
     - A reset of either domain clears both through a handshake. Headers
       carry a marker that premultiplied texels cannot hold, and the
       decoder discards beats until a frame-start header.
     - ``test=core_reset``, ``test=fabric_reset``
   * - R1
     - A warp that maps screen rows below the source's last row waited for
       rows that the source never sends, and the block hung.
     - serious
     - Each layer's configuration carries its source width and height.
       The descriptor's band rectangle names the rows that exist, so no
       span waits for others, and texels outside the layer or the band
       are transparent.
     - ``test=edges``
   * - R2
     - The input budget of finding 1 is missed by the planned screen-tile
       order. Vertical strips four screen tiles high would need 258 beats
       per screen tile (305 cycles).
     - serious
     - Not adopted. Keeping a strip's 129-row overlap beside the working
       rows needs about 261 of the 256 segment slots of a buffer half,
       and the rectangle mapping stores a 64-row window, not a column of
       129 rows. The miss of finding 1 stays open.
     - ``test=workload``
   * - R3
     - The partial composite's depth was undefined, so a later-pass layer
       at depth 200 between earlier layers at 100 and 300 blended wrongly.
     - serious
     - The store keeps the nearest depth of the pass's items. The
       interface specification requires the source to group layers so
       that no later-pass layer lies between the layers of an earlier
       pass.
     - ``test=edges``, tile ``test=tile_directed``
   * - R4
     - With one layer's depth test off, the pairwise ordering rules formed
       a cycle, and a rank-based sort dropped or repeated a layer.
     - serious
     - The order is defined as an insertion procedure in which a layer
       moves down only past tested, strictly nearer items.
     - ``test=edges``, tile ``test=tile_directed``
   * - R5
     - A frame's last screen tile stayed in the store until another
       screen tile started.
     - serious
     - The drain starts once the final results are written, whether or
       not another screen tile follows.
     - ``test=idle_end``
   * - R6
     - A minified layer at step 2 overflowed its half-slot, and with one
       layer's rows ahead of another's in the stream no span could issue.
     - serious
     - Each layer has its own slot, a pass's beats are all written before
       it issues, its rows go in turn across its slots, and a band is at
       most 64 rows by 64 texels, so nothing waits on a later beat. A footprint beyond that is cut at the band
       and reads as transparent; the source supplies a mip level with a
       step of at most about 1.5.
     - ``test=edges``

Review of the closure changes
-----------------------------

The closure changes were read against the requirements in the same way:
the top's register copies and clock-gate enables, its power grid and bump
feed points, its clock spine, the tile's stage rebalance and fixed
outline, the route ECO as a stage of ``make signoff``, and the per-tile
feed launch registers fenced at each tile's west edge (commits 556ea59,
ff75d85 and 1807f48, not yet merged). Cases were worked on the committed
scripts and on existing databases: the tree step of ``runs/top_cts_6.rst``
(placement of commit a9fbf6c, spine tree) and the sixth placement of
``runs/top_place_6.rst``.

Some cases passed and give no row. The rebalanced tile keeps its latency
of 12 cycles: the colour leaves ``sorted`` at the end of T6 and passes
five registers (after row 5, the fold, row 2, row 9 and the result),
which matches the five-stage delay of the nearest depth. The carry-save
rows cannot overflow, since 1023 x 255 + 128 = 260,993 is under 2^18 and
the 27-bit sum before saturation reaches at most 134,118,529, under 2^27.
The tile testbench on commit 8484a71 (Verilator 5.046, ICG behind
``formal/icg_model.sv``) judged 426 results in ``test=tile_directed`` and
3,012 in ``test=tile_random`` with no mismatch. The tile's views of its
tree step give a mean insertion delay of 221.5, 170.5 and 141.6 ps at SS,
TT and FF (0.64 of SS at FF), against 0.61 to 0.63 for the top's latency
in ``runs/top_cts_6.rst``, so a tile pin driven early by the SS figure
leaves the tile's registers about 5 ps late at FF. The per-tile launch
registers keep the tile's feed timing and cycle counts, and their feed
nets are at most 24.9 um long. Over a tile the top's straps are not the
limit: a tile draws 19.9 mW (28.4 mA at 0.7 V) through four M7 straps a
rail (7.1 mA each), fed from M8 every 5.4 um, and with the M7 resistance
that the record's own row implies (0.74 ohm/um) a segment drops about
0.2 mV. ``scripts/check_copies.sh window_trunk composite_store`` passes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The enables are sized for ceil(registers / 24) gate copies, but
       ``clock_spine.tcl`` splits each gate per tile row and side and then
       halves each group until it holds at most 24 registers within
       20 um, so a group of 25 becomes two. On the spine's tree database
       of ``runs/top_cts_6.rst`` the 124 gates became 1,652 copies against
       949 by that rule, up to 3.25 times (``u_loop_gate``, 95 registers,
       13 copies). The first span gate (337 registers) got 42 copies
       against the 15 that the third ``issue_valid`` copy is sized for.
       With the same split on the sixth placement, each tile's launch
       gate (977 registers) gets 64 copies on one ``launch_enable``
       register, ceil gives 41, and the window gate's 1,536 registers get
       130 copies, about 32 for each of the four 384-register window
       gates. ``scripts/check_fanout.tcl`` on the spine's tree database
       reads 818 flops over 32 loads (``valid_delay[4]`` 179).
     - serious
     - Count the copies on a tree database and size each enable from
       that count, or make ``copy_clock_gates`` cut each branch into
       ceil(registers / 24) groups. In the merge, split each tile's
       launch registers among at least three gates with an enable copy
       each, so that no enable drives more than 31 gate copies.
     - ``scripts/check_fanout.tcl`` on ``4_cts.odb`` of make signoff's
       build of commit 70e4bed (spine of commit d956bce, three launch
       gates per tile from commit 7264c81): pass, at most 32 sinks
       (runs/signoff_run_3.rst)
   * - C2
     - Every branch is padded to the latest branch with BUFx2 chains
       below its tap, where the common clock path ends, so the 5% early
       and late derates apply to the pads on both sides of a path
       between two branches of one tap. On the spine's tree database of
       ``runs/top_cts_6.rst`` at SS with placement parasitics, a setup
       path from row 3's west registers (14 pads) into a bank reader SRAM
       (22 pads) gets 20.6 ps of reconvergence credit, which ends at
       ``clock_spine_3``. Its pads carry 298.7 and 484.0 ps before
       derate, so the derates cost 39.1 ps of its setup. A hold path from
       row 3's gate copies (12 pads) into the same SRAM loses 38.5 ps in
       the same way, about 23 ps at FF (latency 0.61 of SS). Each chain's
       first pad stands at the branch root and drives the wire from the
       tap (56 to 103 ps). The record shows hold at FF of -23.9 ps
       against -14.6 ps and 11,165 hold buffers against 9,965.
     - moderate
     - Pad each row once at its tap, shared by all the branches of the
       row, and pad a branch only for its difference from the others of
       its row. Trace the -18.5 ps setup paths at SS before the tree is
       routed.
     - Tree step of the top after the change (commit d956bce, rows
       padded once at their tap): setup -4.3 ps at SS on placement
       parasitics in runs/signoff_run_3.rst; flat timing, none yet
   * - C3
     - ``tile_insertion`` in ``clock_spine.tcl`` returns 0 when the
       tile's view has no early clock tree path, and the tree goes on.
       ``make tile-abstract`` writes that view by default
       (``TILE_STAGE`` 3_place). With it, the tile pins came 0.9 to 1.5
       ns after the registers, and hold repair met 21,661 misses to
       -651 ps (``runs/top_cts_6.rst``) and 21,475 to -613.5 ps
       (``runs/top_place_6.rst``) before it was stopped.
     - moderate
     - Stop the tree step with an error on a tile view without a clock
       tree. ``make signoff`` already writes the views from 6_final.
     - the tree step stops on the placed tile's view and runs on the
       tree step's view (commit d956bce, runs/top_cts_7.rst)
   * - C4
     - The committed grid reads 28.0 mV (4.0%) on VDD and 25.8 mV (3.7%)
       on VSS at the west register files in OpenROAD's analysis
       (``runs/top_ir_3.rst``). Even by that record's factor of 0.61,
       which two instances on the earlier grid gave and nothing has
       confirmed, VDD reads 17 mV (2.4%) against the top's share of
       2.3% (16.1 mV). Rows that hold clock gates read 90.5 mV, with no
       cause found. The record and the commit give 1,134 feed points a
       rail, where ``signoff/compositor.toml`` has 567 a rail (63 bumps
       of 9).
     - serious
     - Feed the input FIFO's register files from closer, for example M7
       pairs at 4.32 um across the whole width of the FIFO column and
       its M6 straps, and find the cause of the clock-gate rows' drop
       on the tree database. Correct the feed point count.
     - ``signoff`` check ``ir`` on the routed top, none yet
   * - C5
     - The launch registers stand in an exclusive region 9.3 um wide
       beside each tile's halo, but ``clock_spine.tcl`` creates the gate
       copies at the centre of their registers, inside the region,
       without adding them to its group. On the sixth placement, a gate
       put at the centre of tile 3's fence (174.5, 454.0 um) was moved
       by ``detailed_placement`` to x 168.80 um, outside the fence's west
       edge at 169.94 um, so the tree is built to places that the
       legalizer then changes, and the hold buffers that the short feed
       nets may need at FF are kept out of the fence as well. Hold into
       the feed pins has not been read with views of a tile that has a
       clock tree.
     - moderate
     - Add the gate copies and any buffer on a launch register's net to
       that tile's group, or make the region soft, and read hold into
       the feed pins after the tree.
     - ``check_placement`` after the tree of make signoff's build of
       commit 70e4bed, with gate copies in the fence groups (commit
       d956bce) and inclusive fences (commit 6b95856): the flow's
       placement check passes; flat hold at FF, none yet
   * - C6
     - A tile's ``feed_valid`` held at 1 (``launch_valid`` of tile 2)
       survives the top's testbench, so nothing checks that a tile
       processes only the spans it is sent.
     - moderate
     - The testbench checks each tile's ``result_valid`` against the
       spans sent to that tile.
     - ``signoff`` check ``mutants``, none yet
   * - C7
     - Two flops that are not copies drive 33 loads on the synthesized
       top after the copy change (``u_span_sequencer/d1_z_span[20]`` and
       ``u_packet_decoder/state[2]``), against the limit of 32.
     - minor
     - A copy of each (commit 6e21105): the depth step's sign in two
       kept copies per slot, the PASS state through a copy set by the
       transitions into it, and the constant's sign in four copies, each
       proved in ``scripts/check_copies.sh``.
     - no flop over 31 functional loads on the synthesized top of commit
       6e21105 (a load count through buffers, not committed);
       ``scripts/check_fanout.tcl`` after the tree of commit 70e4bed:
       pass (runs/signoff_run_3.rst)
