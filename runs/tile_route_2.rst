Tile, second full pass
======================

Run: ``make tile-place tile-final`` at eight and six threads on commit
6e3f9f7 (the frozen RTL with the register copies and the scan port
buffers), then ``make tile-abstract TILE_STAGE=6_final`` and ``signoff
run signoff/compositor_tile.toml --record`` from a second work tree that
had no copy of the locked limits beside it, so the lock check read N/A
and the record it wrote is not kept.

The register copies grew the tile from 27,675 to 30,171 cells after
synthesis, and the outline that follows from the scan area at 58% from
78.84 x 86.67 um to 82.134 x 90.45 um. Placement met setup at +15.0 ps.
Detailed routing ended with no violation (7,048, 717, 335, 0).

.. list-table::
   :header-rows: 1

   * - figure
     - first pass (d83334f)
     - second pass (6e3f9f7)
   * - setup slack, func, SS / TT / FF
     - +16.9 / +114.6 / +153.4 ps
     - +22.1 / +105.7 / +151.6 ps
   * - hold slack, func, SS / TT / FF
     - +28.1 / +15.7 / +7.4 ps
     - +3.8 / +4.6 / +4.7 ps
   * - clock skew, latency at SS
     - 26.6 ps, 182 ps
     - 26.7 ps, 185 ps
   * - placed cells, utilization
     - 30,355, 62.9%
     - 32,894, 62.5%
   * - power on the workload
     - 18.3 mW
     - 20.0 mW
   * - IR drop
     - 0.60% from 64 points a rail
     - 1.29% from 51 points a rail
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0
   * - chains (``scan_shift.sh``)
     - 888, 888, 888, 889, all pass
     - 978, 978, 978, 978, all pass
   * - flops over 32 sinks (``check_fanout.tcl``)
     - 62
     - 36, each at 33
   * - stage spread (``stage_table.tcl``)
     - 324.0 ps
     - 366.8 ps (T8 +28.9 ps, T6 +395.7 ps)

Sign-off passed every check but IR::

   FAIL  ir   fail drop/VDD: 1.2899 % (at most 1), 9.03 mV at clkbuf_3_0_0_feed_clock (4.158, 24.03)
              fail drop/VSS: 1.204 % (at most 1), 8.43 mV at g_slot[0].texel_q[80]$_DFF_P_ (4.023, 27)

The feed points are where the top's M7 straps cross the tile. With the
wider top, the first pair crossed 20.4 um inside the tile's west edge,
and the worst drop lies 4 um from that edge. Commit 8295c70 sets the
top's M7 offset so that four pairs cross each tile, the first 8.4 um
inside it.

The 36 flops that ``check_fanout.tcl`` lists each drive 32 functional
loads and the next flop of their scan chain. The copies were sized on
the floorplan, before the chains were stitched; one more split of these
registers is the RTL change that this run calls for.
