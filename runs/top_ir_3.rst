Top, IR drop: a power-only mesh on M8 and M9, bumps as pads, M6 over the SRAMs
=============================================================================

Runs: OpenROAD's static analysis (``analyze_power_grid``) of a scratch
copy of the top's placement (``3_place.odb`` of commit a9fbf6c), one
rail at a time, at two threads or one. Sign-off's layer and via
resistances were set on the technology layers (M1 1.268 to M9 0.401 ohm
a square, V1 17.2 to V8 6.3 ohm a cut), the supply at 0.7 V (the typical
corner's), and each feed point made a pin square of its strap's width
on M9, as sign-off does. The placed grid was removed and each variant
built again by ``pdngen`` from its own ``top_pdn.tcl``; cells did not
move. Global routes came from one ``global_route`` at one thread on the
same copies with ``flow/scripts/top_route_layers.tcl``, no repair and no
clock tree. These are estimates beside sign-off, which needs the routed
top.

Currents
--------

Every instance got a power of its own (``psm::set_inst_power``), so that
the analysis reads no activity of its own:

- macros: Liberty power at the typical corner with every net toggling at
  0.1, plus 8 mW for each ``fakeram_256x128``, 3 mW for each register
  file and 19.9 mW for each tile (the tile's own run). That gives 472.9
  mW of macros (11.0 mW a fakeram, 8.4 and 8.9 mW a register file),
  against 475.4 mW in sign-off's power check of the routed top.
- cells: internal and leakage power at the same activity, scaled
  together to sign-off's 104.4 mW for the top's own cells. Switching
  power is left out, since before the clock tree a gate that drives a
  gated clock net carries the load of the whole net.

Why OpenROAD's figure differs from sign-off's
---------------------------------------------

The two analyses use the same solver, resistances and feed points, so
they differ by their currents and by the database:

- The earlier figures (11.3% and 10.6%, runs/top_ir_2.rst) took the
  timer's default activity, which rises through the warp unit's
  multipliers. With that activity at the typical corner the committed
  grid reads 202.0 mV on VDD at ``u_warp_unit/u_scale_x`` cells (139.3,
  301.1 um), with 153.9 mW in the top's cells. In the workload the warp
  unit works once every 32 pixels, and sign-off finds no drop there.
- With the currents above, the committed grid's worst drop away from
  the clock-gate rows (below) is at exactly sign-off's two instances:
  75.8 mV on VDD at ``u_input_fifo.g_bank[4].u_bank/u_regfile`` (8.5,
  418.9 um) and 81.5 mV on VSS at
  ``u_composite_store/g_lane[3].u_bank/u_regfile`` (275.3, 454.3 um),
  against sign-off's 46.2 and 48.3 mV. Sign-off's figure is thus 0.61
  (VDD) and 0.59 (VSS) of this analysis. The likely cause is the
  register files' Liberty power at 0.1 activity, 5.4 to 5.9 mW above
  their fixed share, more than the workload gives them; sign-off's
  instance powers could not be read here, so this is not confirmed.
- The placement has no clock tree. Rows that hold a clock gate
  (``u_launch_gate``, ``u_skid_gate``, ``u_layer_gate``) draw about
  1 mA over 10 um of rail in every variant (119.4 mV on VDD at
  ``u_window_trunk/g_copy[0].u_launch_gate.u_cell``, 172.7, 448.5 um, on
  the committed grid), which the routed top does not show. Those rows
  are reported apart. Their cause was not found.

A variant judged here is taken to predict sign-off by the factor 0.6 at
the register files, and this analysis alone is the conservative figure.

Cause
-----

The mean density is 0.58 W over 0.241 mm2, about 3.4 uA/um2, and the
top's share is 16.1 mV. On the committed grid a strap collects the
current of the strip between its neighbours and is fed at its ends, so
the drop at mid-span is J p L2 r / 8 (p the strap pitch, L the span
between feeds, r the strap's resistance per um):

.. list-table::
   :header-rows: 1

   * - segment
     - pitch, span
     - drop at mean density
   * - M8 and M9 between bumps
     - 43.2 um, 43.2 um
     - 4 to 8 mV
   * - M7 (0.544 um) between M8 straps
     - 21.6 um, 43.2 um
     - 12.7 mV
   * - M6 (0.288 um) between M7 pairs
     - 10.8 um, 21.6 um
     - 2.9 mV
   * - M5 (0.12 um) between M6 straps
     - 10.8 um, 10.8 um
     - 2.1 mV
   * - M1 and M2 rails between M5 straps
     - 0.54 um, 10.8 um
     - 0.8 mV

Most of the drop lies on M7 between M8 straps 43.2 um apart, which is
where the earlier runs found it. The register files draw 13 to 15 times
the mean density (about 12 mA on 28 um of height): around
``g_bank[4]`` their current reached M7 over 6 M6 to M7 via arrays (up
to 4.6 mA each) and 14 M5 to M6 arrays (up to 2.9 mA), since only two
or three of the core's M6 straps cross a register file.

Fix
---

M8 and M9 carry no signal, so their pitch costs no routing track:

- M8 and M9 straps of 1.6 um every 5.4 um for each rail (1.1 um
  between the rails' straps, as the wide-metal rule asks). Every M7
  strap is fed from M8 each 5.4 um, so the M7 span falls from 43.2 to
  5.4 um and its drop from 12.7 to about 0.2 mV. The mesh has 1.35 ohm a
  square in either direction.
- Bumps on one 43.2 um array centred on the die, VDD and VSS
  alternating as on a checkerboard: 126 bumps, 63 a rail, about 13 mA
  each. 43.2 um is within the 40 to 50 um pitch of fine-pitch
  copper-pillar flip-chip arrays and is eight strap pitches, so every
  bump stands on the same strap pattern, between a VDD and a VSS strap.
  Each bump is its 16 um pad, which lands on three straps of its rail
  each way: nine feed points, at the crossings of the rail's M9 and M8
  straps under the pad (567 a rail, 1,134 in all, in ``signoff/compositor.toml``).
  The former list had a bump of each rail 2 um from one of the other
  rail, which no bump array can place.
- The SRAMs' own grid gets M6 straps every 2.7 um, joined to its M5
  straps and to the M7 straps above, which gives a register file four
  times the crossings.
- M5, M6 and M7 of the core grid are unchanged, so the M7 pairs still
  cross each tile where its sign-off takes its feed points.

Variants
--------

Drop in mV on the placement, away from the clock-gate rows, with the
place of the worst; VDD figures of A and B stood on the VSS bumps'
sites (a fault in the first bump script, mended before C), so only
their VSS figures compare.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD worst
     - VSS worst
     - mean VDD, VSS
     - clock-gate rows, VDD
   * - committed, 133 point feeds a rail
     - 75.8 (10.8%), ``g_bank[4]`` register file
     - 81.5 (11.7%), ``g_lane[3]`` register file
     - 32.1, 32.4
     - 119.4
   * - A: M8 and M9 every 5.4 um, bumps as pads
     - not comparable
     - 44.2 (6.3%), ``g_bank[3]`` register file
     - 13.4, 9.9
     - 92.5
   * - B: A with SRAM M6 every 5.4 um
     - not comparable
     - 29.1 (4.2%), ``g_bank[3]`` register file
     - 9.9, 8.8
     - 89.9
   * - C: A with SRAM M6 every 2.7 um (committed)
     - 28.0 (4.0%), ``g_bank[4]`` register file
     - 25.8 (3.7%), ``g_bank[3]`` register file
     - 10.1, 8.7
     - 90.5
   * - D: C with core M5 and M6 every 5.4 um
     - 27.5 (3.9%), ``g_bank[4]`` register file
     - 25.4 (3.6%), ``g_bank[3]`` register file
     - 6.3, 5.7
     - 34.1

By the factor above, C should read about 17 mV (2.4%) on VDD and 15 mV
(2.2%) on VSS in sign-off, against 16.1 mV. The drop map of C is
``compositor_ir_3.png`` (``scripts/drop_map.py``, VDD left, VSS right,
one pixel per 2 um, black above 2.3%): what remains lies on the west
edge's register files and in the band from y 300 to 530 um, where the
input port, decoder and trunk sit, on M5 and M6 at 10.8 um.

D halves the mean drop and takes the clock-gate rows from 90.5 to 34.1
mV, which places their excess on the rails and M5 between straps 10.8
um apart, but leaves the register files on the west edge where they
were. Those are limited by what feeds them from the die's edge, not by
M5 and M6, so D is not committed.

Global route
------------

.. list-table::
   :header-rows: 1

   * - grid
     - capacity, M5 / M6 / M7
     - use
     - overflow
     - wire
     - setup, hold (ideal clock)
   * - committed
     - 5.128 / 3.846 / 3.836 M
     - 17.89%
     - 0
     - 2.708 m
     - +36.6 ps, +15.9 ps
   * - C
     - 5.128 / 3.758 / 3.827 M
     - 18.09%
     - 0
     - 2.729 m
     - +41.4 ps, +15.9 ps
   * - D
     - 5.008 / 3.559 / 3.827 M
     - 18.52%
     - 0
     - 2.748 m
     - +15.5 ps, +15.9 ps

Each needed the same four extra iterations to clear overflow. C takes
2.3% of M6 and 0.2% of M7 in vias and SRAM straps, and nothing below; D
takes 7.5% of M6, 2.3% of M5 and 1.9% of M3 against the committed grid. Before global
routing all read +76.9 ps of setup. Timing did not collapse, and no path
was read.

Not run
-------

The new grid has not been through the flow: no floorplan, placement,
clock tree, detailed route or layout check with it, and sign-off has
not judged it. The factor of 0.6 rests on one grid and an estimated
current, and why the clock-gate rows draw so much was not found. The
west register files' remaining drop was not taken apart by segment.
