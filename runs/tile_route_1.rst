Tile, first full pass
=====================

Run: ``make tile-route tile-final`` at four threads on commit d83334f, then
``make tile-abstract TILE_STAGE=6_final`` and ``signoff run
signoff/compositor_tile.toml``. This is the tile's first run through scan
stitching, the clock tree, routing and GDS, and its first full sign-off.

Flow
----

Four chains of 888, 888, 888 and 889 flops were stitched after global
placement, each from its ``scan_in`` pin on the west edge through one
quarter of the rows to its ``scan_out`` pin on the east edge.
``check_floorplan`` traced all four on the placed database. The clock tree
was built from BUFx12 with the clock wires estimated on M5: 351 clock
buffers, then 1,890 hold buffers from the delay cells after the tree.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree and repair
     - 4 min
     - no setup miss, 2,098 hold endpoints repaired
   * - global route
     - 14 min
     - overflow 0, setup +8.0 ps after repair
   * - detailed route
     - 53 min
     - violations 5,936, 589, 321, 3, 0 over the iterations
   * - final report and GDS
     - 3 min
     -

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - +16.9 / +114.6 / +153.4 ps
   * - hold slack, func, SS / TT / FF
     - +28.1 / +15.7 / +7.4 ps
   * - setup slack, shift, SS
     - +3,187 ps
   * - clock skew, latency at SS, clock slew
     - 26.6 ps, 182 ps, 17.2 ps
   * - placed cells, cell area, utilization
     - 30,355, 4,041.7 um2, 62.9%
   * - wire length, router violations
     - 97,190 um, 0
   * - power on the workload
     - 18.3 mW (clock 3.9 mW, leakage 0.02 mW)
   * - IR drop, 64 feed points a rail
     - 0.60% (4.2 mV) against 1.0%
   * - DRC, LVS
     - 0 judged markers (36 of 72 windows), LVS pass
   * - SLVT share (``check_slvt.tcl``)
     - 0.5%

The run ended ``SIGNOFF FAIL`` on three items::

   FAIL  structure    fail unread_input: 140 unread inputs not listed under [[allow]] what = "unread_input": feed_base[10], ...
   FAIL  electrical   fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   ERROR record       error run: runs/signoff.csv has no row for compositor_tile: run once with --record, and commit it

The unread inputs are the upper bits of the window coordinates and of the
bank base, which the tile does not use; they are now listed with their
reason. Each scan output was driven straight from its chain's last flop;
commit ff30b01 puts a buffer between each chain end and its port. The
record row is written by the next full run.

The project's own checks on the routed database: ``stage_table.tcl``
gives a spread of 324.0 ps between T10 (+29.8 ps) and T6 (+353.9 ps)
against 188.6 ps, and ``check_fanout.tcl`` still lists 62 flop outputs
over 32 loads, since the register copies came after this run.

The picture of this run is not kept; ``compositor_tile_route.png`` now shows
the third pass (tile_route_3.rst).
