Reprojection compositor
=======================

The compositor sits between the memory fabric and the display engine of
the headset SoC. It takes source texel rows and configuration from the
fabric, warps up to four layers of each 32x32 screen tile through each
layer's homography, composites them in depth order with premultiplied
over, and streams eight RGB10 pixels per cycle to the display engine.

It is built on ASAP7 as two levels. ``compositor_tile`` is a hardened
partition that filters and blends one lane of eight pixels; it is placed
eight times (``u_tile_0`` to ``u_tile_7``). ``compositor`` is the top. It
holds the stream input, the feeders that compute coordinates and read the
layer buffers, the collector, and all 32 SRAMs.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - scope
   * - ``core_clk``
     - 0.943 ns (1.06 GHz)
     - the whole core and every tile
   * - ``fabric_clk``
     - 1.111 ns (900 MHz)
     - input pins, input port and the write side of the input FIFO

The clocks are asynchronous. Either clock may run at any frequency up to
its rated one. The throughput figures hold at the rated frequencies. The
``func`` mode holds ``scan_en`` at 0. The ``shift`` mode runs both clocks
at 10 ns and times ``scan_en`` as an input, so that the scan flip-flops'
SE pins, the clock gates' test enables and the tiles' ``scan_en`` pins
have setup and hold checks.

Every flip-flop has a synchronous reset or none, because no ASAP7 scan
flip-flop has an asynchronous reset. Each raw reset enters a two-stage
synchronizer in its own domain. Clock gates are the ICG cell behind the
``clock_gate`` wrapper, with its test enable on ``scan_en``.

``LAYERS_PER_PASS`` (``N``) sets the slots per pass: the tile's filters
and blend steps and the number of layer-buffer slots of eight banks each.
It is 2 or 3, and the top has ``8*N`` bank macros. A screen tile has at
most four layers, so it takes one or two passes.

Data flow
---------

In data-flow order, the top's units are:

``input_port``
   Pin registers on ``in_valid`` and ``in_data``, a two-entry skid buffer,
   and ``in_ready`` from a register. ``in_ready`` falls while the FIFO has
   room for at least the beats that may already be in flight.

``input_fifo``
   A 64-entry, 512-bit two-clock FIFO on eight ``fakeregfile_64x64``
   macros (bits ``64m+63:64m`` in macro ``m``), written on ``fabric_clk``
   and read on ``core_clk``. Pointers cross in Gray code through
   two-stage synchronizers. The reset handshake between the domains is
   here.

``packet_decoder``
   Classifies beats by the header marker, discards beats after a reset
   until a frame-start header, holds the four layers' configuration, and
   passes screen-tile descriptors and their texel beats on. The
   configuration has a shadow copy that layer headers write and an
   active copy per screen tile; see the interface specification for when
   a layer header waits.

``band_writer``
   Splits each texel beat into four bank words and queues each at its
   bank. It assigns each pass a buffer half, counts the pass's beats, and
   tells the sequencer when a pass is complete.

``warp_unit``
   Computes each layer's anchors for every row of a screen tile through
   one shared, pipelined reciprocal, and the row's steps ``dx`` and
   ``dy``. It runs ahead of the span issue.

``span_sequencer``
   Issues one span (eight pixels of one row of the screen tile) per cycle,
   with the lane enables, each slot's window base column and row, and the
   composite store address. A span whose footprints do not fit one window
   is issued again for the lanes left (span masking).

``bank_reader``
   Reads the layer buffers, keeps each row's last words, rotates the
   words into an aligned window of 12 texels per row, and clears texels
   outside the layer and the band rectangle.

``window_trunk``
   Registers the aligned windows and the span broadcast and carries them
   down the tile column to one set of launch registers per tile, which
   holds that tile's span fields and its five texels of each row.

``composite_store``
   Eight ``fakeregfile_128x64`` macros, one per lane, each holding the
   partial composite of 1,024 pixels (one screen tile) as 128 entries of
   56 bits.

``collector``
   Writes the tiles' results into the store by issue order, drains final
   pixels into ``out_data``, and holds the output register and its
   two-entry skid buffer.

Layer buffer
------------

The layer buffer has ``N`` slots. A slot has eight ``fakeram_256x128``
banks: two row parities by four word columns, four texels a word. The
mapping is the rectangle-only scheme of *Scalability Study of Polymorphic
Register Files* (section II, Table I): with ``p = 2`` and ``q = 4``, the
texel word ``b = X >> 2`` of row ``Y`` is in bank ``(Y mod 2, b mod 4)``.
The address follows equation 1 of the same section with a band of 64 rows
and 16 words (four 16-texel segments), circular in both directions::

   address = { half, (Y >> 1) mod 32, (b >> 2) mod 4 }

so each half of a bank is 128 words. Any window of two rows and four
consecutive words therefore touches eight different banks, and a span
reads its 2 x 12 aligned texels in one cycle.

Each pass owns one half of every bank. Halves are assigned in turn from
a pass counter that the reset clears: the first pass after reset uses half
0, the next half 1, and so on. The band writer writes a pass's beats into
its half only after the last span of the previous pass on that half has
issued, so a pass never sees writes for a later pass. While one pass is
read, the beats of the next pass fill the other half.

Each beat is four bank words for one parity of one slot. The words queue
at their banks (two entries each), and a queue writes in any cycle in
which the span issue does not read that bank. A beat leaves the decoder
when all four of its queues have room.

Reads keep the last word of every bank in a register, tagged with its row
and word, and read a bank only when the span needs another word. At unit
step a span moves eight texels, so it reads two of the four word columns
and leaves the other two free for writes. The kept words are cleared at
the start of every pass.

The window base
---------------

Lane ``i`` of a span needs texels ``X0(i)`` and ``X0(i) + 1`` of rows
``Y0(i)`` and ``Y0(i) + 1``. The issue sends each slot an aligned row of
12 texels starting at column ``A``, and lane ``i`` takes texels ``i`` to
``i + 4`` of it. Lane ``i`` is served when ``X0(i) - A - i`` is 0 to 3
and ``Y0(i)`` is the window's row.

For the lanes ``U`` not served yet, with ``j`` the lowest and ``k`` the
highest, each enabled slot whose row is valid takes::

   A  = max(X0(j) - j - 3, min(X0(j) - j, X0(k) - k))
   Y0 = Y0(j)

Lane ``j`` is always served, so a span takes at most eight issues. An
issue serves every lane of ``U`` that fits every enabled slot with a valid
row. For ``U`` the whole span this is ``A = min(X0(0), X0(7) - 7)``, which
serves all eight lanes in one issue at source steps from 4/7 to 10/7 of a
texel per pixel when the lanes share a row.

Composite store and drain
-------------------------

Span ``s`` of row ``r`` of a screen tile has store address ``4r + s``. A
pass that is not a screen tile's first reads each lane's entry at issue
and sends it with the span. Every issue writes the served lanes' results
back.

When the last pass of a screen tile has written its last result, the
drain reads the 128 addresses in order and sends one output word each.
The drain does not wait for another screen tile. The first pass of the
next screen tile reads no composite, so it runs beside the drain, and its
span at address ``a`` issues only after the drain has read ``a``. A later
pass needs the read port, so it starts only after the drain is complete.

Tile pipeline
-------------

The tile is 12 register stages from ``feed_*`` to ``result_*``:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - T0
     - input registers at the west edge
   * - T1
     - lane coordinates ``x0 + lane_id*dx`` and ``y0 + lane_id*dy`` (low bits), footprint offset, weights, ``lane_id*dz``
   * - T2
     - footprint select (2x2 of the 2x5 window), lane depth with its clamp
   * - T3
     - horizontal lerp
   * - T4
     - vertical lerp
   * - T5
     - opacity multiply
   * - T6
     - depth comparisons of every pair of items, nearest depth, stack order and reorder, with the opacity rounding beside them
   * - T7
     - first over: multiply rows 0 to 5, in carry-save form
   * - T8
     - first over: multiply rows 6 to 9, the div255 fold and the upper item
   * - T9
     - first over: carry chain and saturation; second over: multiply rows 0 to 2
   * - T10
     - second over: multiply rows 3 to 9
   * - T11
     - second over: fold, carry chain and saturation, into the output registers at the east edge

The tile needs only the low bits of the coordinates, because the issue
guarantees each lane's footprint offset modulo 4: ten bits of ``x0`` and
``dx``, eight of ``y0`` and ``dy`` and two of ``base``.

With three slots the tile has three over steps in T6 to T11, and T1 to T5
hold the coordinates, lerps, opacity and ordering, so the latency stays
12.

Resets
------

A reset of either domain clears the stream state of both. Each domain
sends its synchronized reset to the other through a two-stage
synchronizer, and each domain's stream logic is held cleared while its own
reset or the other's is active. ``in_ready`` is held low until both
domains are out of reset and the handshake has settled. The packet
decoder then discards beats until a frame-start header, so a reset in the
middle of a screen tile loses that screen tile and nothing else.

Throughput and budgets
----------------------

The panel shows two eyes of 3,840 x 3,840 pixels at 120 Hz, which is
3.539 Gpixel/s or 3.456 million screen tiles a second. At 1.06 GHz that
leaves 306 core cycles per screen tile. With two slots
(``LAYERS_PER_PASS`` = 2), two passes of 128 spans take 256 cycles, so
span masking, pass turnaround and refill stalls share 50 cycles. The
budgets and figures in this section are for two slots, except where the
last paragraph gives three.

Three budgets meet in a four-layer screen tile at unit step:

.. list-table::
   :header-rows: 1

   * - budget
     - need
     - supply
   * - input stream
     - 4 layers x 33 rows x 2 new segments = 264 texel beats, and one descriptor beat
     - 16 texels per fabric cycle: 265 beats take 294 ns, or 312 core cycles
   * - bank writes
     - 33 beats per layer reach each bank of the layer's row parity, so a bank takes 66 writes per screen tile
     - a unit-step span reads two of four word columns, so a bank is free in 128 of 256 cycles
   * - output drain
     - 128 words
     - 128 cycles beside the first pass with ``out_ready`` high

The input stream binds. The shared 33rd row of a screen tile is read again
by the screen-tile row below, and a whole row of a layer (3,840 texels)
would not fit in a buffer half, so it is sent twice. The stream then needs
312 cycles against the panel's 306, 2% short. This is a conflict between
the stated stream width, the fabric clock and the panel rate, and it
stands as an open item until a change of one of them removes it.

With three slots a three-layer pass needs six anchors per screen-tile row
through the warp unit's one shared reciprocal, so its 128 spans take 192
cycles. A four-layer screen tile at unit step then takes 350 core cycles
with nothing to refill and 383 on the sustained workload, a one-pass
three-layer screen tile 199, and a screen tile of one or two layers 151,
as with two slots (the three-slot bench, ``scripts/bench_layers3.sh``,
runs ``rates`` and ``workload``). The three-slot build does not meet the
panel rate.

Floorplan
---------

The eight tiles stack in one column, all in orientation R0, with plain
channels of at most 10 um between them. Data flows west to east.

- West edge, centred: the ``in_*`` pins, the eight input FIFO macros in a
  column with their pins facing east, the fabric-domain logic and the
  decoder.
- Layer buffer: the bank macros in two columns, one per slot, facing each
  other across a channel that holds the bank address, write queue and
  read registers. The rotation sits at mid-height.
- Trunk strip: between the banks and the tile column, carrying the
  aligned windows and the span broadcast down the column on M3, M5 and
  M7. Each tile's launch registers are placed in a fence at its west
  edge (``flow/scripts/feed_launch.tcl``), so the flight down the column
  ends on a register and every feed net into a tile pin is short.
- Tile column: the ``feed_*`` pins on each tile's west edge in one
  order, ``result_*`` and ``feed_comp`` on its east edge, facing the
  composite store, and ``core_clk`` at the middle of the west edge.
- East strip: each lane's composite store macro beside its tile, the
  collector, the output register and the ``out_*`` pins at mid-height.

The tile outline is a rectangle 1.1 times as tall as it is wide, at 58%
utilization, routed on M1 to M6 with pins on M4 and M6 and power pins on
M6. The outline is derived from the measured cell area after the scan
flop swap: with the register copies the tile has about 30,000 cells and
4,085 um2 of cells after the swap, so 7,040 um2 of core gives
82.1 x 90.5 um with its pin keep-out, and the column of eight tiles with
nine channels of 8.64 um is about 800 um tall. The trunk strip must carry
at least one feed width (1,035 wires) across every gap between tiles; at
about 46 usable vertical tracks per micron on M3, M5 and M7 that takes
23 um, and the strip is 51.84 um wide to leave room for the launch
registers and the pins' horizontal entries. The top routes signals on M1 to M7 and carries its power mesh on M8 and M9,
which reaches the tiles' M6 pins and the macros' M4 pins.

Clocking
--------

``core_clk`` enters at mid-height of the west edge and runs east to the
middle of the trunk strip through repeaters at most 80 um apart. From
there a spine runs north and south down the trunk strip, with one
buffer at the height of each tile row, and each spine buffer drives
that row's tap (``flow/scripts/clock_spine.tcl``). Every sink of the
clock belongs to the tile row nearest to it and to the west or east side
of the tile column. The west side of a row hangs on its tap. The east
side hangs on a bridge of two buffers, one at each mouth of the channel
below the row's tile, because the tiles block M1 to M6 and the top's M7
runs along the column.

Each tap drives a row buffer and the tile's branch. Each side of a row
has these branches, each behind a buffer of its own on the row buffer
(the tile's on the tap):

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - built by
   * - registers
     - the side's ungated registers
     - the tree builder
   * - clock gates
     - copies of the clock gates, exactly ceil(n / 24) for a gate's n
       registers on the side, each at the centre of its group
     - the tree builder
   * - SRAM
     - one SRAM clock pin
     - one buffer, at the pin
   * - tile
     - the row's tile clock pin
     - one buffer

The groups of a gate's registers are cut by halving along the longer
side of their box, so that the number of copies is the one that the RTL
sizes each enable for. The tree builder is given the branch nets alone,
so it keeps the spine as placed and builds no tree behind a gate copy.
The copies share their gate's enable and test-enable nets, which then
run over hundreds of microns, so the tree step repairs slew twice, the
second time with a 20% margin, because one pass leaves the nets that its
own buffers drive over the limit.

The tree builder places the leaf buffers of a small tree at the points
of its H-tree rather than among their registers, and a gate copy's group
may run along a column. So after the tree, every net that drives only
flip-flop clock pins, with a pin more than 30 um from its driver, drives
instead a buffer for each group of its pins whose box is at most 24 um
in half perimeter, at the group's centre. This keeps the clock slew at
the registers under 60 ps at TT, at the cost of one stage under part of
a branch.

Each branch is then brought to the latest branch of its clock, judged at
the median clock arrival of its registers at the slow corner, by buffers
ahead of its root, in up to four passes against that branch. The padding
that every branch of a row needs stands once ahead of the row's buffer,
and the padding that the east side still needs once ahead of its far
bridge buffer. A tile is due its insertion delay before the registers,
so its pin counts that delay on top of its arrival. The insertion delay
is the mean of the early and late clock tree paths in the tile's slow
Liberty view, and the step stops on a view written before the tile's own
tree, whose early path is 0. The spine's end rows arrive last, so the
middle rows take the most padding.

``fabric_clk`` has a local tree at the west edge, built the same way from
one tap at its port: registers, gate copies and the input FIFO's eight
write clocks. Only flat timing across both levels shows the balance
between a tile's registers and the top's.

Scan
----

Every flip-flop is a scan flip-flop (``SDFH``, whose only output is
inverted, so each stage inverts). Chains are stitched by location after
global placement, one clock domain each, and no chain ends on a
synchronizer's first stage. A buffer stands between each chain end and
its port.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - domain
     - order
   * - four in each tile
     - tile ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``core_clk``
     - one quarter of the rows each, south to north, in 3 um columns from west to east
   * - 32 through the tiles
     - top ``scan_in[4k+3:4k]`` to tile ``k``
     - ``core_clk``
     - the tile's own
   * - six of the top's own
     - ``scan_in[37:32]``
     - ``core_clk``
     - one sixth of the domain's flops each, in 6 um columns
   * - two of the top's own
     - ``scan_in[39:38]``
     - ``fabric_clk``
     - one half of the domain's flops each, in 6 um columns

The chains within a domain differ in length by at most one flip-flop.
They shift with ``scan_en`` high.

Routing
-------

The top's global route reserves 65% of M2, 50% of M3 and 15% of M4 to M7
(``flow/scripts/top_route_layers.tcl``), where the platform reserves 25%
of every layer. M2 and M3 are left to pin access, which is where the
detailed router's violations gather at this size. The setting is made
just before global routing, so that placement's routability estimate
does not see it.

The clock tree step estimates the clock's wires on M5. Left free to take
any layer, the global route put the clock's registers 56 ps later on
average at the slow corner (up to 200 ps on some branches) than that
estimate; the global route therefore holds clock nets to M5 and above
(30 ps on average, up to 139 ps), and a leaf's last connections still
come down to the pins.

Hold is repaired twice: by the clock tree step's repair on placement
parasitics, and after global routing (``flow/scripts/grt_repair.tcl``)
on the global routes' own parasitics, which are written as SPEF and read
back over the placement estimate, so that only the nets that the repair
makes or changes are estimated from placement. Each round is followed by
legalization and an incremental global route of what changed, and a
second round sees the first one's nets on their global routes (on the
top built from a clean checkout it gained nothing: setup -21.2 ps and
hold -7.6 ps on global routes, runs/signoff_run_1.rst). The
flow's own repair at this stage, which estimates each changed net by an
incremental global route, took 80 minutes to move hold from -51.9 to
-30.0 ps on the fifth tree and was stopped; one round of the hook took
the fast corner's hold from -46.1 ps (TNS -12.1 ns) to -0.9 ps on
global routes in 11.5 minutes (runs/top_grt_1.rst). Routed and signed
off in ``make signoff`` (commit e064fad, runs/signoff_run_2.rst), the top
then has setup -27.5 ps at SS and hold -6.1 ps at FF, against -116.1 and
-198.8 ps on the earlier routed top, whose tree predates the feeds by
arrival and the column's bridges (runs/top_route_2.rst).

The routed top's slew misses lay on the window trunk's feed nets while
launch registers served up to four tiles each. With one set of launch
registers per tile at its west edge, no feed net is longer than 25 um at
placement, and the routed top of commit 843b746 has 7 slew misses at SS
(runs/signoff_run_4.rst).

The last repair runs on the routed top, as the stage ``top-route-eco``
of ``make signoff`` (``flow/scripts/route_eco.tcl``). On parasitics
extracted from the routes it repairs slew at a 30% margin, then setup
and hold at 10 ps margins, and legalizes the changed cells around the
others. An incremental global route gives the changed nets new guides,
while the others keep those of the route stage. Every signal wire is
then removed and the top is routed again in detail on those guides,
since a route among the old wires met as many violations as a route
from scratch (runs/top_eco_2.rst). The
detailed route runs in a session of its own (41.4 GB on eight threads),
and a third session extracts the new routes and fails on any route
violation, unrouted net or loss of setup. The delay cells are freed for
the hold repair only, since the slew repair otherwise takes them as wire
buffers (runs/top_eco_3.rst).

Power
-----

The static IR-drop limit of 3% per rail is shared as 0.7% inside a tile
and 2.3% at the top, since the drops add. Drop is measured from feed points at
the bumps, not from every strap. The SRAMs are taken at 8 mW for each
``fakeram_256x128`` and 3 mW for each register file.

The bumps stand on one 43.2 um array with VDD and VSS alternating as on a
checkerboard (63 of each rail). The array stands two strap pitches west
of centre, so that the pads of its west column overlap the input FIFO's
register files. Its sites are listed in doc/integration.rst (Power) and
the choice is derived in runs/top_ir_4.rst. The pitch is that of a
fine-pitch copper-pillar flip-chip array and eight of the mesh's strap
pitches, so every bump lies between a VDD and a VSS strap. Each bump is
modelled by its 16 um pad, fed at the crossings of its rail's M9 and M8
straps under it, nine a bump (``scripts/bump_sources.tcl``). The drop
analysis meshes a strap only between its vias, so a feed point on bare
strap would join nothing.

The grid has rails on M1 and M2, straps on M5 to M7 at 10.8, 10.8 and
21.6 um pitches, and a mesh of 1.6 um straps on M8 and M9 every 5.4 um for
each rail (``flow/scripts/top_pdn.tcl``). M8 and M9 carry no signal, so
the dense mesh costs no track, and it feeds every M7 strap each 5.4 um.
The M7 pairs stand where the tiles' sign-off takes its feed points, so two
more pairs cover the input FIFO's register files on the west edge, and an
M5 pair stands beside each side of every SRAM column, where the core's M5
straps stop at the halo. The SRAMs get M5 straps of their own over their
M4 pins and M6 straps every 2.7 um, since a register file draws about
13 times the mean current density. The derivation and the estimates are
in runs/top_ir_3.rst.

RTL freeze
----------

The RTL is frozen at commit 6e3f9f7, which adds the register copies that
the fanout check of the first full pass called for. A later change to
``rtl/`` needs a reason from a report, a review or a failing test, named
in its commit.
