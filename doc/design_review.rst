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

Review of the leaf buffers, undriven views and written constraints
------------------------------------------------------------------

Three later changes were read against the requirements and the sign-off
tool's documented checks: the clock leaf buffers of
``clock_spine.tcl`` (commit 843b746, with ``runs/top_cts_8.rst``), the
ports left undriven when the timing views are written (commit 7ed58aa),
and the constraints of each mode written again by the timer at hand-off
(commit 282af81). Most cases were worked by reading the scripts. Short
runs on existing databases, each on one thread, gave the figures marked
as measured or traced below. On the tree database of
``runs/top_cts_8.rst``, every register clock pin was traced to its branch
buffer and counted behind a leaf buffer or not, and the worst hold path's
two clock paths were traced. On the routed tile that the hand run of
commit 282af81 used, its written ``func`` file was read back, and the
reference register of that file was timed at SS and FF with the tile's
hand-off SPEF against the mean of its 3,965 registers. A netlist of two
registers showed what ``write_sdc`` keeps of the top's exceptions and
derates.

Some cases passed and give no row. ``repair_clock_leaves`` leaves alone
the tile clock pins and the SRAM clock pins (their masters are blocks),
the gate copies' clock inputs (an ICG load drops the net) and the tree
builder's dummy loads. The ``fabric_clk`` tree falls under the same rule,
and 30 of its 597 registers stand behind a leaf buffer. None of the 320
leaf buffers stands in a launch fence (measured). One that did would not
join the fence group, which the inclusive region allows. The scan shift
mode times the same clock nets, so its scan input paths see the same
leaf buffers as the functional mode. No later step removes or resizes a
leaf buffer. ``repair_design`` in ``post_cts.tcl``, ``grt_repair.tcl``
and ``route_eco.tcl`` leaves clock nets alone, ``repair_timing`` sizes no
clock cell, ``route_eco.tcl`` removes only the delay cells that it
inserted itself, and detailed placement only legalizes them. The
undriven views move only the setup and hold constraints of the tile's
data pins, by the 3.7 to 7.3 ps of the commit, in the direction that
times the top's own driver once. The tile insertion delay that
``clock_spine.tcl`` reads from the slow view comes from the clock tree
paths, whose port was undriven already, and sign-off reads the
constraints with ``abstract_view`` unset, so its port driver limits
still see the ``BUFx4``. The written tile file reads back on its database
without a warning, and all 2,212 reference pins resolve (measured). It
carries the clock, the uncertainty of 28 and 8 ps, the propagated clock,
the case analysis of each mode (``scan_en`` at 0 in ``func`` and at 1 in
``shift``), the derates of 0.95 and 1.05 on cells and nets, the loads,
the fanout limit and the driving cells. ``write_sdc`` keeps
``-ignore_clock_latency``, the hold-only false paths and a derate on
library cells (named by the library that the writing step read, which
for the typical-only SRAM views is the same at every corner).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - no.
     - failing case
     - severity
     - fix
     - covered by
   * - C8
     - A leaf buffer adds a stage under part of a branch only, and
       ``balance_clock_branches`` pads each branch to its median. On the
       tree database of ``runs/top_cts_8.rst``, 1,101 of 32,271 register
       clock pins stand behind one of the 320 leaf buffers, and 11 of the
       28 register and gate branches hold both kinds. In each of them the
       buffered pins are a minority (row 4 west gates 364 of 6,122,
       row 3 east gates 46 of 518), so the median does not see them and
       they arrive about a stage apart from the rest of their branch. The
       core clock's register spread at SS rose from 100.8 to 144.8 ps and
       hold at FF from -6.9 to -17.0 ps (TNS -11.2 to -75.7 ps) after the
       tree step's hold repair. The worst hold path is launched from
       ``u_collector/g_entry[1].word[66]`` under gate copy 11 of the row 2
       east gate tree, with no leaf buffer, and captured at the scan input
       of ``g_entry[2].word[62]`` behind ``clock_leaf_127`` under copy 5
       of row 3 east (traced). The halving rule also leaves 122 of the
       320 leaf buffers, each a ``BUFx12``, driving one register.
     - moderate
     - Keep every sink of a branch at the same depth. For the tree
       builder's register trees, cluster the sinks by distance (a sink
       clustering diameter of about 24 um), or replace a far leaf by
       copies of its driver at the group centres, fed from the driver's
       input, so that the wire goes without adding a stage. For a gate
       copy, cut its group by span in ``copy_clock_gates`` and size the
       enables from the resulting count as row C1 asks. Report each
       branch's earliest and latest register beside its median in
       ``4_clock_branches.rpt``, and count the leaf buffers in
       ``4_clock_tree.rpt``, which counts only ``clkbuf_*`` (1,065).
     - tree step on the placement of make signoff's build of commit
       70e4bed: register spread at SS at most 100.8 ps, hold at FF no
       worse than -6.9 ps and no flip-flop clock pin over 60 ps at TT.
       A trial that copies far tree leaves and puts a buffer under every
       gate copy (branch ``clock-leaf-copies``, ``runs/top_cts_9.rst``)
       read 125.0 ps of spread at SS, -7.7 ps of hold at FF and 22.9 ps
       of clock slew at TT; it is not in the build of commit 843b746
   * - C9
     - The stop that commit 7ed58aa adds stands only in
       ``top_timing_model.tcl``. The tile's views, which the top's flow
       and sign-off read and on which the 3.7 to 7.3 ps was measured, are
       written by ``tile_abstract.tcl``, which reads
       ``compositor_tile_func.sdc`` with ``abstract_view`` set and checks
       nothing. A ``set_driving_cell`` added to the tile's constraints
       outside the guard (for a new port group) would fold into the tile
       pins' hold constraints again without an error. The stop in the top
       model has not been seen to fail.
     - minor
     - One check, sourced by both view scripts, that writes the
       constraints as read and stops on a ``set_driving_cell``, seen to
       stop once on a copy of the tile's constraints with an unguarded
       driving cell.
     - ``flow/scripts/undriven_ports.tcl``, sourced by both view scripts.
       The tile's view script run through the flow's run target on the
       routed tile of make signoff's build of commit 843b746 (fast
       corner) stopped on a copy of the functional constraints with an
       unguarded ``set_driving_cell`` on ``scan_in``, and with the
       committed constraints wrote a view byte for byte the build's. The
       stop in the top model was run once on the routed tile's database
       with the constraints of commit 932908c, whose data-input driving
       cell stands outside the guard, and stopped with its error; with
       the present constraints it wrote the view
   * - C10
     - ``handoff_sdc.tcl`` loads the slow corner alone, so
       ``at_mean_arrival`` picks the register nearest the slow mean, and
       sign-off, timing one corner at a time, picks the one nearest each
       corner's mean. On the routed tile the written reference
       ``g_slot[1].u_layer/g_footprint_stage.offset_q[51]`` lies 0.00 ps
       from the mean at SS and 1.84 ps after it at FF (measured). With
       both corners loaded, as in the flow, the choice is
       ``u_composite_colour/stage_q[95]``, 0.44 ps and 0.45 ps off. So
       every budget of the written files reads 1.84 ps later at FF than
       sign-off's, optimistic for hold into the tile's inputs. The top's
       register spread is far wider, and its offset has not been read.
     - minor
     - Define the slow, typical and fast corners in ``handoff_sdc.tcl``
       and read sign-off's SPEF for each, so that the reference register
       is the one nearest the mean at every corner.
     - fixed in commit ddf0cd3, which loads the three corners with their
       SPEF; on the routed tile the written reference is now
       ``u_composite_colour/stage_q[95]``. The reading at SS, TT and FF
       of the written files of both levels has not been run
   * - C11
     - ``write_sdc`` drops every comment, so the exceptions of the written
       files reach an integrator without their written reasons: the case
       analysis on ``scan_en`` in the tile's files, and at the top also
       the four ``set_max_delay -ignore_clock_latency`` bounds and the
       four hold-only false paths of the resets and the crossing. Sign-off
       wants a comment right above or after each exception, so the
       written files would fail its exceptions check although the
       committed ones pass.
     - minor
     - Carry each exception's reason into the written file ahead of the
       line, taken from the committed constraints, or name the written
       files in the integration notes as derived from the committed
       ones, with each exception and its reason listed there.
     - the integration notes list each exception of the written files
       with its reason (commit ddf0cd3); a written top file from ``make
       handoff`` has not been read against them
   * - C12
     - The written files hold this database's reference registers and
       always drive the ports, and the integration notes say neither.
       After any change to the clock tree, a written file keeps budgets
       against a register that is no longer near the mean, where the
       committed constraints measure it again. A timing model written
       from a written file would fold the ``BUFx4`` into the pin
       constraints again, which row C9's check would catch only in the
       scripts that carry it. ``make handoff`` has not yet run with the
       step, so the top's written files have not been read.
     - minor
     - State in the integration notes that the written files serve only
       with the handed-off netlist and SPEF, for timing and not for
       writing views, and run ``make handoff`` on the top.
     - the integration notes say so (commit ddf0cd3); ``make handoff`` on
       the top, with its written files read back on ``6_final.odb``
       without a warning, has not run
