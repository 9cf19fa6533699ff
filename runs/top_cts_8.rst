Top, eighth clock tree: a buffer per group of a far clock leaf's pins
=====================================================================

Run: the flow's steps 4_1_cts and 4_cts at seven threads (cores 8 to
14), with ``flow/scripts/clock_spine.tcl`` of commit 843b746, on a copy
of the placed database (``3_place.odb``) of make signoff's build of
commit 70e4bed, with the tile views of that build (commit 8484a71's tile,
written with the data inputs' driving cell, see below). Figures are read
one corner a session in the functional mode with placement parasitics,
by the same measuring script as ``runs/signoff_run_3.rst`` (a scratch
script, not committed), against that build's own tree step.

Cause
-----

On that build's tree step, 44 flip-flop clock pins were over 60 ps of
slew at TT (325 at SS). Read at TT on its database, the worst nets were:

.. list-table::
   :header-rows: 1

   * - net
     - pins over 60 ps, worst
     - what drives it
   * - a register branch leaf of row 1, west
     - 13, 81.3 ps
     - a BUFx12 of the tree builder at (107.8, 652.9) um, its 13
       registers at x 70 to 83 um: output slew 15.8 ps, 22.5 fF of
       which 16.1 fF wire
   * - a gate copy of a bank reader port's kept gate
     - 11, 79.9 ps
     - an ICGx4 in the middle of a 6.3 x 97.2 um column of registers
   * - a register branch leaf of row 0, west
     - 5, 74.7 ps
     - a BUFx12 at (145.4, 739.8) um, its registers at x 71 to 83 um
   * - a gate copy of the span sequencer's loop gate
     - 2, 84.5 ps
     - an ICGx8DC amid 15 registers over 77.9 x 65.1 um

So the slew is wire: the tree builder placed the leaf buffers of the
small register trees at points of its H-tree, up to 75 um from their
registers, and a gate copy at the centre of its ceil(n / 24) group cannot
be near every register when the group runs along a column.

Fix
---

After the tree and before the branches are balanced, each net that
drives only flip-flop clock pins (the tree builder's dummy loads aside)
and has a pin more than 30 um from its driver now drives a BUFx12 per
group of its pins, each group cut by halving along the longer side until
its box has a half perimeter of at most 24 um, at the group's centre.
Every pin of such a net gets the same extra buffer. The branches are
balanced after it, as before.

Result
------

67 nets were over 30 um and now run through 320 leaf buffers. The
balancing took the same four passes (worst branch 28.9 ps from its
target).

.. list-table::
   :header-rows: 1

   * - figure
     - build of 70e4bed
     - this run
   * - flip-flop clock pins over 60 ps, TT
     - 44, worst 84.5 ps
     - 0, worst 40.7 ps
   * - flip-flop clock pins over 60 ps, SS (no limit there)
     - 325, worst 112.3 ps
     - 18, worst 62.4 ps
   * - core_clk register spread, SS
     - 100.8 ps
     - 144.8 ps (latest u_band_writer/g_queue[13].head_word[135], 650.3 ps)
   * - core_clk register spread, TT
     - not read
     - 100.6 ps
   * - port registers from their mean, SS / TT / FF
     - +25.0 / +15.2 / +9.7 ps
     - +25.5 / +15.6 / +10.0 ps (fabric_clk +30.5 ps at SS)
   * - setup, SS
     - -4.3 ps, TNS -20.7 ps
     - -4.3 ps, TNS -19.4 ps
   * - hold, FF
     - -6.9 ps, TNS -11.2 ps
     - -17.0 ps, TNS -75.7 ps
   * - hold buffers
     - 10,999
     - 11,023

The hold misses left at FF are six endpoints under -4 ps, each captured
behind a new leaf buffer and launched from a register one tile row away
(for example u_collector/g_entry[1].word[66] in row 2 to the scan input
of g_entry[2].word[62] in row 3, -17.0 ps). The flow repairs hold again
on global routes, and route_eco.tcl after the detailed route.

The tile views of this run still carried the data inputs' driving cell
(the constraints changed in commit 7ed58aa); that moves the tile pins'
setup and hold constraints by 3 to 7 ps, and not the clock tree.
