Integration notes
=================

The compositor is delivered as one hard block, ``compositor``, with its
eight ``compositor_tile`` instances and 32 SRAMs inside. Chip integration
receives the views that ``make handoff`` writes into ``build/handoff``:
the top's GDS, LEF abstract, Liberty timing model at SS, TT and FF, the
netlists with and without supply pins, SPEF at each extraction corner and
the SDC files of both modes, together with the tile's LEF, Liberty and
SPEF for flat timing and the reference model. ``MANIFEST.txt`` in that
folder names the database, commit and sign-off verdict behind every view.

Outline and pins
----------------

The block is 310.014 x 810.0 um, with the tiles in one column from x =
180.3 um to 262.5 um. All signal pins lie on the west and east edges, on
M4 and M6. Positions are the pin centres on the placed top of the present
floorplan.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - y (um)
     - layers
   * - ``core_clk``
     - west
     - 405.0
     - M4
   * - ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``
     - west
     - 374.5 to 374.7
     - M4
   * - ``in_data[511:0]``, ``in_valid``, ``in_ready``
     - west
     - 374.7 to 431.1
     - M4 (293 pins) and M6 (221)
   * - ``scan_en``, ``scan_in[39:0]``
     - west
     - 431.2 to 435.6
     - M4 and M6
   * - ``out_data[255:0]``, ``out_valid``, ``out_ready``
     - east
     - 388.7 to 417.0
     - M4 and M6
   * - ``scan_out[39:0]``
     - east
     - 417.1 to 421.3
     - M4 and M6
   * - ``VDD``, ``VSS``
     - area
     - the M9 straps
     - M9

Signals use M1 to M7 inside the block. M8 and M9 carry only the power
mesh.

Clocks
------

``core_clk`` (0.943 ns, 1.06 GHz) and ``fabric_clk`` (1.111 ns, 900 MHz)
are asynchronous to each other. Neither has a generated clock inside the
block. In the shift mode both run at 10 ns.

The block's clock trees start at its clock pins. The timing model carries
the insertion delay from each clock pin to the port registers in its
arcs, so the chip's tree needs to meet the pin only within its own skew
budget. The port budgets below count from the mean clock arrival at the
block's port registers, and the specification holds every port register
within 47.15 ps of that mean at each corner. On the routed top of commit
e064fad (runs/signoff_run_2.rst) the core clock's latency was 606.3 ps
and its skew 205.5 ps at SS, and four of 302 port registers lay up to
58.6 ps from the mean, so that build does not meet the skew limit.

Resets
------

``core_rst_n`` and ``fabric_rst_n`` are active low. Each passes a
two-stage synchronizer in its own domain inside the block, so it needs no
timing at the chip level beyond a pulse of at least three cycles of the
slower clock. Both clocks must run while a reset is asserted, because every
flip-flop has a synchronous reset.

A reset of either domain alone clears the stream state of both. The other
domain learns of it through a synchronized request and holds its stream
logic cleared until the request falls. Meanwhile:

- ``in_ready`` and ``out_valid`` fall within the bounds that the
  interface specification gives under Resets, and stay low until both
  domains are out of reset;
- beats taken and words sent within these bounds count as before the
  reset;
- beats accepted after the reset are discarded until a frame-start
  header, so the source must start again with one;
- no output word of the screen tile that was in progress appears after
  the reset has reached the port.

Port timing
-----------

Every input is driven as by a ``BUFx4_ASAP7_75t_L`` and every output is
loaded with 4 fF. The figures are the outside delays that the block's
constraints allow. The Liberty timing models of the block and the tile
are written with every port undriven, so that the parent's own driver is
timed once, and with ``scan_en`` free, so that they carry setup and hold
checks on the ``scan_en`` pin. The constraints of each mode are also
handed off as ``LEVEL_MODE_written.sdc``: the same constraints written
out again by the timer on the final database, with the port budgets as
plain delays against their reference registers, and no file sourced.

The written files hold the reference registers of the handed-off
database, chosen nearest the mean clock arrival at every corner, so they
serve only with that netlist and its SPEF. They set the driving cells,
so no timing model should be written from them. ``write_sdc`` keeps no
comment, and the reasons for their exceptions stand in the committed
constraints:

.. list-table::
   :header-rows: 1

   * - exception
     - reason
   * - ``set_case_analysis 0`` on ``scan_en``, in ``func`` only
     - the functional mode holds ``scan_en`` at 0, and the shift mode
       times it as an input
   * - ``set_max_delay -ignore_clock_latency`` from ``core_rst_n`` and
       ``fabric_rst_n``
     - each reset reaches its synchronizer within one period of its clock
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``fabric_rst_n``
     - the resets are asynchronous to their clocks
   * - ``set_max_delay -ignore_clock_latency`` between ``fabric_clk`` and
       ``core_clk``, both ways
     - the smaller period, so that a Gray pointer's bits land at most one
       cycle apart
   * - ``set_false_path -hold`` between the two clocks, both ways
     - the clocks are asynchronous

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside the block
   * - ``in_valid``, ``in_data``
     - ``fabric_clk``
     - input arrives up to 600 ps after the clock
   * - ``in_ready``
     - ``fabric_clk``
     - 600 ps of outside delay after the output
   * - ``out_valid``, ``out_data``
     - ``core_clk``
     - 380 ps of outside delay after the output
   * - ``out_ready``
     - ``core_clk``
     - input arrives up to 420 ps after the clock
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - both, shift mode
     - 2 ns each way at 10 ns, ``scan_en`` against both clocks; in the
       functional mode ``scan_in`` and ``scan_out`` keep 20% of the period

Stream interfaces
-----------------

The input stream is 512 bits wide on ``fabric_clk`` with ``in_valid`` and
``in_ready``. A beat offered while ``in_ready`` is low is not taken, and
the source holds it until ``in_ready`` is high.

The output stream is 256 bits on ``core_clk`` with ``out_valid`` and
``out_ready``. ``out_ready`` is used in the cycle it arrives, behind a
two-entry skid buffer, so it may fall or rise in any cycle without loss or
repetition. Bits 240 to 242 mark screen tiles and frames and bits 243 to
255 are zero.

The display engine's duty during the first pass sets the rate. A screen
tile's 128 result words drain while the next screen tile runs its first
pass, and that screen tile can start its second pass only when the drain
is complete. With ``out_ready`` high for a fraction ``f`` of cycles, a
four-layer screen tile therefore takes at least ``128 + 128/f`` cycles:
256 at ``f = 1``, and 435 at the panel's average duty of 0.42. The
display engine must accept each screen tile's words as a burst during the
first pass to hold the panel rate.

Throughput
----------

The panel (two eyes of 3,840 x 3,840 pixels at 120 Hz) needs 3.539
Gpixel/s, which at 1.06 GHz leaves 306 core cycles per screen tile. A
four-layer screen tile at unit step needs 4 layers x 33 rows x 2 segments
= 264 texel beats and one descriptor beat. At 16 texels per fabric cycle
the 265 beats take 294 ns, or 312 core cycles. The sustained workload of
the testbench measures 312.2 cycles. This is a conflict between the
stated stream width, the fabric clock and the panel rate, and it stays
open until one of them changes.

Power
-----

``VDD`` and ``VSS`` are reached on the M9 straps of the block's mesh, 1.6 um
straps of each rail every 5.4 um on M8 and M9, which feeds the M7 to M5
straps over the standard cells, the tiles' M6 pins and the SRAMs' M4 pins.
The 3% static drop of each rail is split as 2.3% in the top and 0.7% in
each tile.

The block's IR-drop figures hold only for the bump placement below, which
the SoC's bump array must give over the die. The array stands two strap
pitches west of centre, so that the pads of column 0 overlap the input
FIFO's register files on the west edge. Coordinates are bump centres
from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - pitch, both ways
     - 43.2 um
   * - columns
     - 7, at x = 12.07 + 43.2 i um (i = 0 to 6)
   * - rows
     - 18, at y = 39.07 + 43.2 j um (j = 0 to 17)
   * - rails
     - VDD where i + j is even, VSS where it is odd (63 of each)
   * - pad
     - 16 um, fed at the crossings of its rail's M9 and M8 straps under it

With this placement the top reads 2.21% on VDD and 2.17% on VSS before
the route ECO, both at tile pins (runs/top_ir_4.rst). The centred array
reads 2.39% on VDD at the input FIFO. Another placement needs a new
drop analysis.

Test
----

The block has 40 scan chains: 32 in the tiles and eight of the top's own,
six on ``core_clk`` and two on ``fabric_clk``. Chains never mix clock
domains. Shift runs at 10 ns with ``scan_en`` high. Clock gates take
``scan_en`` as their test enable. The flow's constraints leave
``scan_en`` free and the flow repairs its hold, while its setup is timed
at 10 ns in the shift mode. Every flip-flop inverts, so a chain of
odd length returns its pattern inverted.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - flip-flops each
   * - 0 to 31, four in each tile ``k`` as ``4k`` to ``4k+3``
     - ``scan_in[31:0]``, ``scan_out[31:0]``
     - 991, 991, 991 and 992
   * - 32 to 37, ``core_clk``
     - ``scan_in[37:32]``, ``scan_out[37:32]``
     - 4,223
   * - 38 and 39, ``fabric_clk``
     - ``scan_in[39:38]``, ``scan_out[39:38]``
     - 809

The tile's lengths are those of its stitching report in the build of
commit 8484a71 (runs/tile_route_4.rst), and the top's those of its fifth
placement (commit 097ea3c).

Memories and estimates
----------------------

The kit gives its SRAM and register-file macros (``fakeram_256x128``,
``fakeregfile_64x64``, ``fakeregfile_128x64``) a typical Liberty view
only, and no layout. The block's timing at SS and FF takes that view with
twice the cell derate, and the GDS holds the macros as empty cells. Every
timing, power and drop figure that involves an SRAM is therefore an
estimate.

What was run
------------

These notes rest on the specification, the interface specification and
the records in ``runs/``. The block is not signed off; ``signoff/pending``
lists every open item with its figure. The figures above that name a run
come from that run; the pin positions come from the placed top of the
present floorplan.
