Top, static drop: the feed points and the SRAM column
=====================================================

Runs: OpenROAD's drop analysis (``analyze_power_grid``) in the flow's
environment, one rail at a time, on a copy of the placed top (the sixth
placement, whose grid is the routed top's), with the sign-off tool's
layer resistances (M8 and M9 at 0.401 ohm a square, as the layers below
them) and its feed points from ``signoff/compositor.toml``, each a
1.6 um square on M9. Cell power is the timer's default activity with
8 mW for each ``fakeram_256x128``, 3 mW for each register file and
18.3 mW for each tile, 0.407 W in all. These are estimates beside
sign-off's own check, which needs the routed top; the figures below
are not sign-off's.

Why
---

Sign-off's drop check on the routed top (runs/top_route_2.rst) gave
18.3% on VDD and 28.9% on VSS against 2%, both worst at the input
FIFO's register file ``u_input_fifo.g_bank[4].u_bank/u_regfile`` on the
west edge, and next to a VSS feed point VSS already dropped 34 mV where
VDD dropped 3 mV, on grids whose straps and vias count the same.

VSS: the feed points missed its vias
------------------------------------

The two rails' straps are the same counts on every layer (M8 19 and
19, M9 7 and 7, 133 M8-M9 via arrays each, 266 M7-M8, 1,330 M6-M7),
every macro supply pin is on its own net, every follow-pin rail matches
its row, and the analysis finds no unconnected VSS shape. The feed
points were three a bump, 6 um apart along the M9 strap, on rows
centred on each strap's length. VDD's lowest point of each bump fell on
its own M8-M9 crossing (M8 at y 9.52 to 11.12 um plus multiples of
43.2); no VSS point did (VSS M8 at y 7.52 to 9.12 um, nearest point
square 9.4 to 11.0). The analysis meshes a strap only between its vias,
so a point on bare strap joins nothing: 266 of the 399 VSS points
carried no current, and each bump fed VSS through 28 um of M9 to the
next via, about 7 ohm and 30 mV at 3.3 mA.

.. list-table::
   :header-rows: 1

   * - run
     - worst drop
     - mean drop
     - least drop at cells within 3 um of a feed point (median)
   * - VSS, three points a bump along M9
     - 195.9 mV (28.0%), at ``g_bank[4].u_regfile``
     - 78.9 mV
     - 65.2 mV
   * - VDD, three points a bump along M9
     - 124.6 mV (17.8%), same instance
     - 24.9 mV
     - 17.8 mV
   * - VSS, one point on each VSS M8-M9 crossing (133)
     - 122.5 mV (17.5%), same instance
     - 24.8 mV
     - 15.4 mV

These match sign-off's 28.9% and 18.3% closely. ``scripts/bump_sources.tcl``
now puts one bump of each rail on every crossing of that rail's M9 and
M8 straps, a 43.2 um grid for each rail, and signoff/compositor.toml
carries the new list (133 points a rail).

What is left: the SRAM column
-----------------------------

With the feed points mended both rails drop about 17.5%, worst at the
eight input FIFO register files on the west edge (75 to 123 mV) and at
cells beside the fakeram near (110, 342) um (113 mV); the rest of the
die stays between 5 and 50 mV. The first M7 strap pair of the core grid
stands at x 15.6 to 16.8 um (its offset puts a pair inside each tile's
west edge), and the SRAM grid ends at M5, so each register file's
current (about 12 mA here) comes sideways: over two or three 0.288 um
M6 straps (the segment from 11.8 to 15.4 um alone is about 4.75 ohm,
28 mV) and over M8 from the M9 strap at x 8.3 um to the M7 pair (about
1.9 ohm, 21 mV). In the band from y 300 to 500 um the west M8-M9 vias
carry 10 to 12 mA each, against about 2.6 mA elsewhere. By the fakeram,
the VSS rail at y 342.36 um has one M2-M5 stack between x 95 and 135 um,
about 8 um from the worst cells.

The SRAM column: two more M7 pairs and M5 pairs beside the SRAMs
-----------------------------------------------------------------

``flow/scripts/top_pdn.tcl`` now adds two M7 strap pairs over the west
edge (x 5.65 to 6.83 and 9.97 to 11.15 um, under the west M9 straps and
over the input FIFO's register files) and one M5 pair just beyond each
side of every SRAM column (seven pairs), where the core's M5 straps
stopped at the halo and left rows fed from one end. Measured the same
way, on a copy of the placed top with the grid built again (the
unchanged script rebuilt the database's grid shape for shape):

.. list-table::
   :header-rows: 1

   * - place
     - VSS before
     - VSS after
     - VDD before
     - VDD after
   * - whole die, worst
     - 122.5 mV (17.50%)
     - 74.1 mV (10.58%)
     - 124.5 mV (17.79%)
     - 78.8 mV (11.25%)
   * - input FIFO register files
     - 122.5 mV
     - 44.4 mV
     - 124.5 mV
     - 44.8 mV
   * - beside the fakeram, x 95 to 111 um
     - 113.1 mV
     - 68.9 mV
     - 113.6 mV
     - 62.3 mV
   * - mean
     - 24.8 mV
     - 21.2 mV
     - 24.9 mV
     - 21.0 mV

M7 straps inside the SRAM macro grid were tried first and left four of
the eight register files without a crossing of both rails (VSS still
14.2%). The worst drop now lies in a dense cluster of the warp unit's
scale cells at (140.3, 303.5) um, 10 um east of the east fakeram column,
which was already 85 mV before, along the thin M1 and M2 rails; a finer
M5 pitch over the whole die would be the next step, at the cost of M2 to
M5 via stacks on the congested M3 and M4. The new straps take 42 of the
M7 tracks along the west edge (about 0.9% of the die's) and about 10 M5
tracks each. The floorplan and placement steps with the new grid ran without error
at three threads in a scratch build (28 vias between M5 and M6 skipped
for lack of room, 20 before; every supply pin connected and both grids
whole in ``3_checks.rpt``); the grid has not been routed or checked
against the layout rules, and eight of
the new M6 to M7 vias land on the narrow M6 pieces between the FIFO
banks. The drop is still far over the 2% limit.
