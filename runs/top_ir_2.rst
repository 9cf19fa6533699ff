Top, IR drop: a finer M5 and M6 pitch
=====================================

Runs: OpenROAD's static analysis (``analyze_power_grid``) of the placed
top from the clean-clone run of commit e064fad (runs/signoff_run_1.rst),
with sign-off's layer resistances, the SRAM and tile powers of
runs/top_ir_1.rst, and one feed point of each rail on every crossing of
its M9 and M8 straps (133 a rail), as in signoff/compositor.toml. The
placed database's grid was removed and built again from each variant of
``flow/scripts/top_pdn.tcl`` in a scratch copy; cells did not move.
Global routes were read on the clock tree step's database of the same
run, its grid built again the same way, ``flow/scripts/top_route_layers.tcl``
applied and ``global_route`` run once at two threads. These are
estimates, not sign-off figures, and no variant has been placed, routed
in detail or checked against the layout rules.

Why
---

On the committed grid the worst drop is 11.3% on VDD and 10.6% on VSS
against 2% (runs/top_ir_1.rst). The median drop at cells within 3 um of
a feed point is 24.5 mV on VDD, more than the whole 14 mV budget, so the
drop is spread over the path down from M9 to the rails, not only in a
few hot spots.

Variants
--------

- committed: M5 and M6 strap pairs every 10.8 um, M7 every 21.6 um.
- M5 and M6 at 5.4 um: the pitch the tile uses.
- M5 and M6 at 5.4 um, M7 at 10.8 um (first pair where it was, at
  11.55 um, clear of the two west-edge pairs).
- M5, M6 and M7 at 5.4 um.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - VDD mean
     - VDD within 3 um of a feed point, median
     - worst place
   * - committed
     - 78.8 mV (11.3%)
     - 74.1 mV (10.6%)
     - 21.0 mV
     - 24.5 mV
     - ``u_warp_unit/u_scale_x`` cells at (140.2, 303.2) um
   * - M5, M6 at 5.4 um
     - 45.1 mV (6.4%)
     - 46.4 mV (6.6%)
     - 15.4 mV
     - 15.2 mV
     - ``u_warp_unit/u_scale_y`` and ``u_scale_x``, (136 to 142, 303 to 347) um
   * - M5, M6 at 5.4 um, M7 at 10.8 um
     - 34.2 mV (4.9%)
     - 35.2 mV (5.0%)
     - 9.7 mV
     - 8.1 mV
     - ``u_warp_unit/u_scale_x`` cells at (141.9, 303.8) um, then ``u_scale_y`` at (103.9, 338.9) um
   * - M5, M6, M7 at 5.4 um
     - 27.0 mV (3.9%)
     - 29.8 mV (4.3%)
     - 6.3 mV
     - 3.0 mV
     - the same ``u_scale_x`` cells

Global route
------------

.. list-table::
   :header-rows: 1

   * - grid
     - capacity in the tool's units, M3 / M5 / M6
     - use
     - overflow
     - wire
     - setup, hold on global routes
   * - committed
     - 3.874 / 5.119 / 3.840 M
     - 18.96%
     - 0
     - 2.887 m
     - -51.9 ps, -54.6 ps
   * - M5, M6 at 5.4 um
     - 3.802 / 5.000 / 3.599 M
     - 19.47%
     - 0
     - 2.909 m
     - -88.6 ps, -44.4 ps
   * - M5, M6 at 5.4 um, M7 at 10.8 um
     - 3.802 / 5.000 / 3.598 M; M7 3.622 M against 3.830 M
     - 19.76%
     - 0
     - 2.931 m
     - -79.6 ps, -46.5 ps
   * - M5, M6, M7 at 5.4 um
     - 3.802 / 5.000 / 3.598 M; M7 3.211 M
     - 20.43%
     - 0, after 16 extra iterations
     - 2.986 m
     - -515.4 ps, -124.6 ps

Each line is one global route with no repair. The same database routed
twice from scratch has read 20 ps apart (runs/top_grt_1.rst), so the
setup differences (up to 36.7 ps) are not known to come from the grids;
the wire grows by 0.8% and 1.5% with them, which some of it may. With
M7 at half pitch too, timing on global routes collapses (-515.4 ps of
setup, -124.6 ps of hold): far beyond that spread, so that grid breaks
something. A second run of the same global route (eight threads)
gave the same figures, and its worst setup path, from a bank reader
register to a window trunk copy register, shows both kinds of damage:
the clock buffers' stages take 40 to 64 ps at the slow corner, against
34 to 45 ps on the committed grid's routes (the launch clock reaches its
last buffer at 673 ps, against about 600), and signal nets along the
path carry up to 66 fF (a 526 ps stage at the end). The global route had to take 16% of M7
away from the long crossings, and the clock, held to M5 and above, with
it.

Reading
-------

- Halving the M5 and M6 pitch takes the worst drop from about 11% to
  6.5%, costs 2% of M3 and M5 and 6% of M6 capacity at global route,
  and leaves no overflow. Halving the M7 pitch as well takes it to 5%,
  and once more to 3.9 to 4.3%, with the median drop near the feed
  points falling from 24.5 to 3.0 mV: much of the drop lay on the way
  down from M8, where M7 pairs stood 21.6 um apart. The last grid,
  though, wrecks timing on global routes as it stands (above); M7 at
  10.8 um does not.
- What is left is local: the same dense cluster of the warp unit's
  scale cells stays worst in every variant, about 20 mV above the mean.
  Spreading that cluster at placement, or an M2 to M5 stack between each
  pair of straps over it, are the candidates.
- None of these is committed. Each changes the top from its floorplan on
  and is to be judged at global route with the repair first.
