Tile, first placements
======================

Runs: ``make tile-synth tile-floorplan tile-place`` at eight threads on the
tile RTL of commit bb3f93f. Figures from the placed database at the slow
corner with placement parasitics and an ideal clock.

The first run let synthesis map to SLVT cells as well as LVT and RVT::

   tile run 1: 32,418 cells after synthesis, 29,360 placed, slack +140.5 ps
   SLVT 33.0% of cells, at most 32%

The share broke the specification's Vt limit at the first stage where it
can be measured. From the second run on, synthesis maps to LVT and RVT only
and SLVT can enter later through timing repair alone.

.. list-table::
   :header-rows: 1

   * - figure
     - run 1
     - run 2
   * - cells after synthesis
     - 32,418
     - 27,675
   * - cells placed
     - 29,360
     - 27,812
   * - cell area placed
     - 3,969 um2
     - 3,788 um2
   * - utilization
     - 58%
     - 58.2%
   * - worst setup slack
     - +140.5 ps
     - +45.7 ps
   * - SLVT share
     - 33.0%
     - 0%
   * - global route overflow
     - 0
     - 0

The outline of run 2 is 78.84 x 86.67 um (aspect 1.099), sized by
``tile_outline.tcl`` from the synthesized area with every flop counted at
its scan twin's area; 3,553 flops were swapped for scan flops and none was
left plain. Global routing of the placed tile used 33% of M2 and 28% of M3
with no overflow.

The worst stage is the over multiply (T8 and T10, +45.7 ps): the inverted
alpha of the upper item feeds 40 partial products per bit. The depth order
stages (T6, T7) have more than 370 ps to spare, so the stages are not yet
balanced within 20% of the period (see signoff/pending).

A clock tree was built once on this database to try the post-tree hook:
worst setup -0.8 ps at the clock gate's enable, worst hold +9.9 ps after
4,077 hold buffers, and 118 ps of skew between the gated branch of the
input registers (896 sinks, 219 ps of insertion) and the free branch
(100 ps). The clock tree is not yet part of the reported figures.
