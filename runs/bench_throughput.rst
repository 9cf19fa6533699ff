Workload throughput: 392 to 312 cycles per screen tile
======================================================

Run: ``signoff run signoff/compositor.toml --only lock,design,bench`` at
commit 225bc45, then the same bench with a trace of the pass handshake.

The first bench pass of the whole top measured::

   3317 beats sent, 1536 words checked, 5537 core cycles
   input stall cycles 728 of 4045 fabric cycles with a beat offered
   core cycles per screen tile 392.0 over screen tiles 3 to 11
   FIGURE cycles_per_screen_tile 392.0

The input stream alone allows 312 cycles (265 beats at 900 MHz), so the
core was the bottleneck. A trace of ``pass_written``, ``pass_issued`` and
the pass starts showed every pass waiting for its own beats after the
previous pass had issued::

   T 677 pass_issued
   T 741 pass_written
   T 747 pass_start
   T 874 pass_issued
   T 936 pass_written

With the FIFO full, the band writer refused beats in about 30% of the
cycles. The stream sent a pass's slot 0 rows and then its slot 1 rows, so
all 66 beats of one layer landed in that slot's eight banks, which a
unit-step span reads 2.5 columns of 4 on average. Those banks had 37% of
their cycles free where the burst needed 42%.

Fix (commit b86ea96): the stream sends row r of each slot in turn, which
spreads a pass's writes over all sixteen banks. A first decoder for the
new order spent one select cycle per row and reached only 401 cycles; the
decoder now computes the next row position ahead, so rows follow each
other without a gap.

.. list-table::
   :header-rows: 1

   * - commit
     - cycles per screen tile
     - input stall cycles
   * - 225bc45
     - 392.0
     - 728 of 4045
   * - b86ea96
     - 312.2
     - 9 of 3326

The figure now equals the stream's bound, 2% above the 306 that the panel
rate allows. That miss is the known conflict between the stream width,
the fabric clock and the panel rate (design review, finding 1) and stands
in signoff/pending.
