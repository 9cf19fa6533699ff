Tile, third full pass: sign-off PASS
====================================

Run: ``make tile-place tile-final`` at eight threads on commit 8295c70
(the frozen RTL, ``feed_comp`` on the east edge), then ``make
tile-abstract TILE_STAGE=6_final`` and ``signoff run
signoff/compositor_tile.toml --record``, which wrote the tile's row of
``runs/signoff.csv``. The run ended::

   SIGNOFF PASS compositor_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - second pass (6e3f9f7)
     - third pass (8295c70)
   * - setup slack, func, SS / TT / FF
     - +22.1 / +105.7 / +151.6 ps
     - +28.9 / +106.0 / +149.1 ps
   * - hold slack, func, SS / TT / FF
     - +3.8 / +4.6 / +4.7 ps
     - +4.4 / +3.6 / +3.0 ps
   * - setup slack, shift, SS
     - +3,192 ps
     - +3,199 ps
   * - clock skew, latency at SS, clock slew
     - 26.7 ps, 185 ps, 17.9 ps
     - 32.8 ps, 208 ps, 15.7 ps
   * - placed cells, cell area, utilization
     - 32,894, 4,378 um2, 62.5%
     - 32,639, 4,353 um2, 62.1%
   * - wire length, router violations
     - 101,678 um, 0
     - 98,067 um, 0
   * - power on the workload
     - 20.0 mW
     - 19.9 mW (clock 4.4 mW, leakage 0.03 mW)
   * - IR drop
     - 1.29% from 51 points a rail
     - 0.50% (3.5 mV) from 68 points a rail
   * - DRC, LVS
     - 0, pass
     - 0 judged markers, pass
   * - SLVT share (``check_slvt.tcl``)
     - 0.5%
     - 0.4%
   * - chains (``scan_shift.sh``)
     - 4 x 978, all pass
     - 4 x 978, all pass in 38 s
   * - floorplan (``check_floorplan.tcl`` on the placed tile)
     - pass
     - pass, 82.134 x 90.45 um, 58.1%, ``feed_comp`` on the east edge

The project's own checks that still fail on this database::

   check_fanout: FAIL, 36 flip-flop outputs drive more than 32 loads
   spread 390.8 ps between T11 (slowest) and T6 (fastest), limit 188.6 ps

Each of the 36 flops drives 32 functional loads and the next flop of its
chain. The stage table puts T6 (the depth compare) at +425.2 ps and T8 to
T11 (the over multiplies and rounding) at +34.4 to +65.7 ps, so the over
steps need more of the pipeline than the plan gave them.

``compositor_tile_route.png`` is this routed tile.
