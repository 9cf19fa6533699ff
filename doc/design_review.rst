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
