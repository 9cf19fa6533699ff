Top, sixth placement: launch registers at each tile's west edge
================================================================

Run: ``make top-place`` at four threads on the window trunk with one set
of launch registers per tile, fenced at the tile's west edge
(``flow/scripts/feed_launch.tcl``), and repair at a 30% slew and 20%
capacitance margin. The tile's views are those of its placed database.
It is compared with the placement of the commit before it (same tile
views, same flow otherwise). Figures are from the placed databases with
placement parasitics and ideal clocks, so they are estimates. A global
route of each placed database was made on a copy, outside the flow.

Cause
-----

On the routed top of commit e064fad, sign-off found 1,267 slew misses at
SS and flat timing missed setup by 195.1 ps, both on the nets from the
window trunk to the tiles' ``feed_*`` pins. The window trunk had two sets
of launch registers, one for tiles 0 to 3 and one for tiles 4 to 7, and
each register drove the pins of every tile of its half that reads it. Read
from the present floorplan by tracing each west feed pin back through
inverters to its register:

.. list-table::
   :header-rows: 1

   * - registers
     - tiles reached by each
     - what
   * - 520
     - 1
     - lane enables, and texels 0 and 7 of each copy
   * - 512
     - 2
     - texels 1 and 6
   * - 512
     - 3
     - texels 2 and 5
   * - 1,186
     - 4
     - texels 3 and 4, and every span field
   * - 1
     - 8
     - ``feed_valid``, since synthesis merged the two copies

The long run down the column was register to register already (the
window register beside the banks to the launch copies), but a register
read by four tiles 99 um apart cannot stand beside all of them, so its
net ran along the tile column up to 410 um. No placement of such
registers makes their nets short.

Fix
---

The window trunk now has one set of launch registers per tile (980
flops: the span fields, its five texels of each row in both slots and
rows, valid, lane enable and a copy of the gate enable), each set behind
its own clock gate. They load from the same registers as before in the
same cycle, so the tile's inputs are unchanged bit for bit; the bench
passes (``signoff run signoff/compositor.toml --only lock,design,bench``,
16 of 16 items). Each tile's gate takes its enable from its own copy of
``valid_delay[4]``, because the tree step copies a gate once per group
of 24 registers and every copy loads the enable. The copies carry keep
on their processes; with keep on the wires alone synthesis merged the
eight ``launch_valid`` and ``launch_enable`` registers into one each,
which the fence script stopped on. ``scripts/check_copies.sh`` proves
the enable copies equal to ``valid_delay[4]``, and fails when a copy is
loaded from ``valid_delay[2]``.

``flow/scripts/feed_launch.tcl`` runs before global placement. It traces
each tile's west ``feed_*`` pins back to their registers, stops the flow
if a register reaches two tiles (as it does on the previous netlist:
10,202 cells), adds the tile's clock gate and enable register, and puts
the set in an exclusive region beside the tile's halo, as tall as the
tile's feed pins and wide enough for the cells at the placement density
around the tap cells: 9.3 x 87.5 um for 1,961 cells (400 um2), 44.9%
utilization as the placer reads it. Repair runs with ``SLEW_MARGIN = 30``
and ``CAP_MARGIN = 20`` at every stage, since estimated parasitics read
slews short of sign-off's (runs/top_eco_1.rst). At placement it counted
1,109 slew misses with the margin and inserted 2,138 buffers in 1,096
nets, most of them on the flights down the column to the launch
registers; without the margin it had counted 63 and inserted 29 on the
previous netlist.

From ``3_feed_launch.rpt``::

   tile              cells  flops   area_um2                     fence_um
   g_tile\[0\].u_tile   1961    980      400.3 (169.94 707.67) (179.23 795.15)
   g_tile\[7\].u_tile   1961    980      400.3 (169.99 14.04) (179.23 101.79)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before (a9fbf6c)
     - after
   * - feed nets into tile pins
     - 7,832
     - 7,832
   * - driver to pin, median / 90% / max
     - 104.5 / 219.8 / 410.3 um
     - 2.5 / 7.9 / 24.9 um
   * - feed nets over 50 um / 100 um
     - 5,189 / 4,535
     - 0 / 0
   * - slew misses, placement parasitics, SS / TT / FF
     - 27 (worst 360.4 ps) / 0 / 0
     - 0 / 0 / 0
   * - capacitance misses, SS / TT / FF
     - 0 / 0 / 0
     - 0 / 0 / 0
   * - slew misses at SS on global-route parasitics
     - 1,229 (worst 568.5 ps), 517 at window trunk drivers
     - 3 (385.2 ps), none on a feed net
   * - capacitance misses at SS on global-route parasitics
     - 10
     - 0
   * - global route overflow, wirelength
     - 0, 2.708 m
     - 0, 2.605 m
   * - setup at SS, whole top (placement / global route)
     - +76.9 / +36.6 ps
     - +120.3 / +86.8 ps
   * - setup into the feed pins at SS, tile's view
     - +303.4 ps
     - +598.5 ps
   * - flat setup through the feed pins at SS (estimate)
     - +314.1 ps
     - +618.2 ps
   * - flat hold through the feed pins at SS (estimate)
     - +77.8 ps
     - +77.5 ps
   * - hold at FF, whole top (ideal clock, before the tree)
     - -13.0 ps
     - -12.9 ps
   * - window trunk flops, instances after repair
     - 5,651, 130,551
     - 10,760, 146,465
   * - design area (floorplan), utilization
     - 103,533 um2, 43%
     - 105,037 um2, 43%

The flat estimate reads both placed netlists with their placement SPEFs
at SS (the tile's placed netlist at every tile instance), clocks ideal.
The worst path through the feed pins before the change::

   u_window_trunk/feed_first_pass[4]$_DFF_P_/QN    70.9
   u_window_trunk/_11259_/Y (INVx4)                 109.7
   place30237/Y (BUFx10)                            175.2
   place30236/Y (BUFx10)                            244.9
   place30235/Y (BUFx5)       slew 144.0            382.5
   g_tile[7].u_tile/input152/Y (BUFx2)              562.8
   314.1   slack (MET)

and after it, from tile 1's own register::

   u_window_trunk/feed_first_pass[1]$_DFF_P_/QN    60.8
   u_window_trunk/_21231_/Y (INVx1)                  92.0
   place32554/Y (BUFx2)       slew 145.2            162.4
   g_tile[1].u_tile/input152/Y (BUFx2)              259.6
   618.2   slack (MET)

The three slew misses left on global routes are on the composite
store's scan enable in lane 2 (a placement buffer, a clock gate's SE and
a flop's SE), and repair_design at the same margins on those parasitics
did not clear them. The global route took 3.3 minutes at two threads
with the flow's layer adjustments (``top_route_layers.tcl``).

Not run or not shown
--------------------

- The detailed route and sign-off were not run on this placement, so
  the slew and flat-timing misses of the routed top are not yet shown to
  be gone.
- Hold into the feed pins is not judged. The tile's placed view gives
  its clock pin a tree path of 0 to 1,290.6 ps at FF, since the tile has
  no tree at placement. The tree step (``make top-do-4_1_cts`` at four
  threads) was started on this placement with that view and stopped in
  its hold repair, which had found 21,475 endpoints (worst -613.5 ps at
  ``g_tile[7].u_tile/feed_z0[22]``, TNS -3,042 ns) and inserted about
  17,000 buffers by then; its setup repair had left 21 scan output
  ports of the tiles' chains at -408.6 ps. The previous placement was
  not taken through the tree with the same view, so the figures say
  nothing of the change. A launch register beside the pin gives up the
  wire delay that the long feed nets had, so hold into the feed pins
  must be read after the tree with the routed tile's views.
- The tree step copies each tile's gate at least 41 times (977 registers
  in groups of at most 24), all on that tile's enable copy, so each copy
  drives more than 32 sinks after the tree; before, ``valid_delay[4]``
  carried every launch gate copy (130 sinks on the routed top).
- ``signoff run signoff/compositor.toml --only
  lock,design,bench,mutants,coverage`` passes on the new RTL, but one
  survivor is in the new code: ``launch_valid`` of tile 2 stuck at 1
  (``rtl/window_trunk.sv:162``). The bench does not see a tile's
  ``feed_valid`` held high, so it needs a check on each tile's
  ``result_valid``. Equivalence was not run. That register changes no
  port of the top, so the proof in ``scripts/check_copies.sh`` covers it
  instead (runs/top_place_7.rst).
- The flat figures are estimates on placed netlists; the routed flat
  timing with extracted parasitics is what ``scripts/flat_timing.sh``
  judges.
