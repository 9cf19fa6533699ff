Top, clock leaves at one depth: a trial against the eighth tree
===============================================================

Run: the flow's steps 4_1_cts and 4_cts at four threads (cores 11 to 14)
on the same copy of the placement as ``runs/top_cts_8.rst`` (make
signoff's build of commit 70e4bed, tile views of commit 8484a71), with
``clock_spine.tcl`` of the branch ``clock-leaf-copies``. Figures are read
as in that record.

Design review row C8 found that the eighth tree's leaf buffers add a
stage under part of a branch only (1,101 of 32,271 register clock pins),
while the padding aims each branch's median. The trial keeps every
register of a branch at one depth instead:

- a leaf of the tree builder with a pin over 30 um away is copied, one
  copy at the centre of each group of its pins (groups within 24 um of
  half perimeter), each fed from the leaf's own input, so no stage is
  added;
- every gate copy drives a BUFx12 for each group of its registers, far or
  not, so every gated register sits one stage below its gate copy.

The trial made 36 leaf copies and 1,768 leaf buffers.

.. list-table::
   :header-rows: 1

   * - figure
     - eighth tree
     - trial
   * - flip-flop clock pin slew, TT
     - 40.7 ps worst, none over 60
     - 22.9 ps worst, none over 60
   * - core_clk register spread, SS / TT / FF
     - 144.8 / 100.6 / 83.9 ps
     - 125.0 / 85.3 / 83.8 ps
   * - core_clk median latency, SS
     - 555.1 ps
     - 573.6 ps
   * - port registers from their mean, SS
     - +25.5 / -9.1 ps
     - +25.3 / -8.7 ps
   * - setup, SS
     - -4.3 ps, TNS -19.4 ps
     - -7.1 ps, TNS -34.1 ps
   * - hold, FF
     - -17.0 ps, TNS -75.7 ps
     - -7.7 ps, TNS -26.5 ps
   * - hold, SS
     - -2.7 ps
     - +12.3 ps
   * - hold buffers
     - 11,023
     - 11,703

The trial answers C8 at the tree step, for 18 ps more latency and 680
more hold buffers. It is not in the build that make signoff started
from commit 843b746, whose top had reached its global route when the
trial was read, so it stays on its branch; it would take a top rebuild
from synthesis.
