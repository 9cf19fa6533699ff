Interface
=========

The compositor has two streams, one on each clock, and a scan port. This
chapter gives everything that can be observed at the ports of
``compositor`` and ``compositor_tile``, and the outcome wherever two
requests meet on one resource. The rounding of every value is in the
arithmetic chapter.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.06 GHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - fabric clock, 900 MHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``in_valid``
     - in
     - 1
     - fabric
     - a beat is offered on ``in_data``
   * - ``in_data``
     - in
     - 512
     - fabric
     - stream beat
   * - ``in_ready``
     - out
     - 1
     - fabric
     - the compositor takes a beat in this cycle if ``in_valid`` is high
   * - ``out_valid``
     - out
     - 1
     - core
     - ``out_data`` holds an output word
   * - ``out_data``
     - out
     - 256
     - core
     - output word
   * - ``out_ready``
     - in
     - 1
     - core
     - the display engine takes the word in this cycle if ``out_valid`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - 40
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 40
     -
     - scan chain outputs

A beat moves on either stream in every cycle in which valid and ready are
both high at the pins. ``in_valid`` and ``out_valid``, once high, need not
stay high; the compositor never drops ``out_valid`` or changes ``out_data``
while a word waits for ``out_ready``. ``in_ready`` and ``out_valid`` come
straight from registers. ``out_ready`` is used in the cycle it arrives.

Scan chains 0 to 31 belong to the tiles (tile ``k`` has chains ``4k`` to
``4k+3``), chains 32 to 37 are the top's ``core_clk`` chains and chains 38
and 39 its ``fabric_clk`` chains. In the RTL ``scan_out`` is tied low; the
chains are stitched in the layout.

Input stream
------------

A beat is either a header or a texel beat. A header carries the marker
``32'h00FF_FFFF`` in ``in_data[511:480]``. That word would be a texel with
zero alpha and non-zero colour, which premultiplied data never holds, so
texel data can never imitate a header. The source must send only
premultiplied texels (each colour channel at most its alpha).

The header kind is ``in_data[479:476]``:

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - function
   * - 1
     - frame start
     - starts a frame; the next screen tile's first output word carries the frame start mark
   * - 2
     - layer
     - configuration of one layer
   * - 3
     - screen tile
     - descriptor of one screen tile, followed by its texel beats
   * - other
     -
     - ignored

Layer header fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - layer index, 0 to 3
   * - 8+32k+31 : 8+32k
     - homography coefficient ``k`` (``a`` = 0 to ``i`` = 8), signed
   * - 327:296
     - ``z0``, signed
   * - 343:328
     - ``zx``, signed
   * - 359:344
     - ``zy``, signed
   * - 367:360
     - opacity
   * - 368
     - depth test enable
   * - 381:369
     - source width in texels, 1 to 4096
   * - 394:382
     - source height in texels, 1 to 4096

Screen-tile header fields:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 6:0
     - ``tx``, screen tile column (pixels ``32*tx`` to ``32*tx + 31``)
   * - 13:7
     - ``ty``, screen tile row
   * - 16:14
     - layer count, 1 to 4
   * - 17
     - last screen tile of the frame
   * - 24+72e+71 : 24+72e
     - slot entry ``e`` = ``3*pass + slot``, for pass 0 and 1 and slot 0 to 2

Slot entry fields (bit offsets within the entry):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 1:0
     - layer index
   * - 14:2
     - ``vy``, first row of the band rectangle, signed
   * - 21:15
     - ``vn``, band rows, 1 to 64
   * - 31:22
     - ``vk``, first 16-texel segment of the band rectangle, signed
   * - 34:32
     - ``vm``, band segments, 1 to 4
   * - 47:35
     - ``uy``, first row sent, signed
   * - 54:48
     - ``un``, rows sent, 0 to 64
   * - 64:55
     - ``uk``, first segment sent, signed
   * - 67:65
     - ``um``, segments sent, 0 to 4
   * - 71:68
     - zero

Header bits that these tables do not list are ignored.

The layers of a screen tile, in submission order, fill pass 0 slot 0,
pass 0 slot 1 and so on, ``LAYERS_PER_PASS`` to a pass: layer ``j`` is in
entry ``3*(j / N) + j mod N``. An entry whose pass and slot hold no layer
is ignored, so with ``N`` = 2 entries 2 and 5 are never used. The band rectangle covers rows ``vy`` to
``vy + vn - 1`` and columns ``16*vk`` to ``16*(vk + vm) - 1``; texels
outside it are transparent. The update rectangle (``uy``, ``un``, ``uk``,
``um``) lies inside it and lists the texel beats that follow.

Texel beats follow the screen-tile header pass by pass. Within a pass the
rows go in turn across the slots: the first row sent of slot 0, then the
first row of slot 1, then the second row of each, and so on, a slot being
skipped once its rows are sent. Each row's segments go from ``uk``
upward. The turn spreads a pass's bank writes over the banks of all its
slots, which the write bandwidth needs (see the specification, section
Throughput and budgets). Texel ``t`` of
a beat (0 to 15) is ``in_data[32t+31:32t]``, the texel at column
``16*seg + t``. The rest of the band rectangle must already be in the
layer buffer from earlier screen tiles of the same buffer half. A layer
that keeps its slot keeps its columns in each buffer half, so only the
segments missing from the pass's half are sent.

A layer header changes the layer's configuration for the screen tiles
after it. A screen-tile descriptor takes the configuration that stands
when its header is accepted; a layer header that follows a descriptor
waits in the decoder until that screen tile has started.

After any reset the compositor discards beats until a frame-start header.

Source duties
-------------

The compositor relies on the source for the following.

- Texels are premultiplied, each colour at most its alpha.
- The band rectangle of a layer covers the footprint of the screen tile,
  at most 64 rows by four segments. Any step is allowed. A footprint
  that does not fit is cut at the band and the rest reads as
  transparent, so a source that needs every texel sends a mip level
  above a step of about 1.5.
- The update rectangle lists every segment of the band that is not
  already in the buffer half from an earlier screen tile.
- Layers are grouped into passes so that no layer of a later pass lies
  in depth between layers of an earlier pass, because the partial
  composite keeps only its nearest depth.
- A layer header for a screen tile follows the previous screen tile's
  descriptor; it waits until that screen tile has started.

Output stream
-------------

A screen tile gives 128 output words, one per span, row by row and left to
right (word ``4*row + span``).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 30i+29 : 30i
     - pixel ``8*span + i`` of the row, RGB10
   * - 240
     - first word of a screen tile
   * - 241
     - first word of the first screen tile after a frame-start header
   * - 242
     - last word of a screen tile marked as the last of its frame
   * - 255:243
     - zero

The final results of a screen tile are drained from the composite store
while the next screen tile runs its first pass, or as soon as they are
written when no screen tile follows. A screen tile after the one being
drained can start its second pass only when the drain is complete, so the
display engine must accept a screen tile's 128 words within one pass to
hold the rate. With ``out_ready`` high for a fraction ``f`` of cycles, a
four-layer screen tile takes at least ``128 + 128/f`` cycles.

Order where requests meet
-------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - layer buffer bank
     - span read and band write in one cycle
     - the read wins; the write waits in its bank queue
   * - layer buffer half
     - band writes for a pass and reads of the pass before it on that half
     - writes start after the last span of the earlier pass has issued
   * - pass start
     - span issue and outstanding band writes of the pass
     - the first span waits until every beat of the pass is written
   * - composite store address
     - pass 0 write of a new screen tile and drain of the previous one
     - a span issues only after the drain has read its address
   * - composite store read port
     - drain and a later pass's read
     - passes after the first wait until the drain is complete
   * - input FIFO
     - full
     - ``in_ready`` falls with room left for the beats already in flight
   * - input FIFO
     - empty
     - the decoder waits; nothing is lost or repeated
   * - output register
     - ``out_ready`` low
     - the word holds; up to two more wait in the skid buffer

Resets
------

Each raw reset passes a two-stage synchronizer in its own domain. A reset
of either domain clears the stream state of both: the FIFO pointers, the
decoder, the layer configuration (every field to zero), the band and pass
state, the sequencer, the composite store's drain state and the output
registers. A reset keeps the layer buffer's texels, but the beats that it
stops are lost, so after a reset the source sends each band whole. The
other domain learns of it through a synchronized reset request and holds
its own stream logic cleared until that request falls.

- ``in_ready`` and ``out_valid`` fall within the bounds in the table
  below and stay low until both domains are out of reset. Beats taken and
  words sent within these bounds count as before the reset.
- The first beat accepted after a reset must be a frame-start header to
  have any effect; beats before it are discarded.
- No output word of a screen tile that was in progress appears after the
  reset has reached the port.

.. list-table::
   :header-rows: 1

   * - port
     - after ``fabric_rst_n`` falls
     - after ``core_rst_n`` falls
   * - ``in_ready``
     - 5 ``fabric_clk`` cycles
     - 4 ``core_clk`` cycles and 5 ``fabric_clk`` cycles
   * - ``out_valid``
     - 4 ``fabric_clk`` cycles and 5 ``core_clk`` cycles
     - 5 ``core_clk`` cycles

Tile ports
----------

Every instance of ``compositor_tile`` is identical; ``lane_id`` is tied at
the top. ``N`` is ``LAYERS_PER_PASS``. A port ``[N-1:0][W-1:0]`` holds
one ``W``-bit field per slot.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``lane_id``
     - in
     - 3
     - lane number, static
   * - ``feed_valid``
     - in
     - 1
     - a span is issued
   * - ``feed_lane_en``
     - in
     - 1
     - this lane is served by the issue
   * - ``feed_first_pass``
     - in
     - 1
     - use the clear value in place of ``feed_comp``
   * - ``feed_slot_en``
     - in
     - N
     - the slot holds a layer
   * - ``feed_x0``
     - in
     - N x 24
     - lane 0 source column, signed, 8 fractional bits
   * - ``feed_dx``
     - in
     - N x 22
     - column step per pixel, signed
   * - ``feed_y0``
     - in
     - N x 24
     - lane 0 source row, signed, 8 fractional bits
   * - ``feed_dy``
     - in
     - N x 22
     - row step per pixel, signed
   * - ``feed_z0``
     - in
     - N x 34
     - lane 0 depth plane value, signed
   * - ``feed_dz``
     - in
     - N x 16
     - depth plane step per pixel (``zx``), signed
   * - ``feed_base``
     - in
     - N x 16
     - column of aligned texel 0, signed
   * - ``feed_alpha``
     - in
     - N x 8
     - layer opacity
   * - ``feed_test``
     - in
     - N
     - depth test enable
   * - ``feed_texel``
     - in
     - N x 2 x 5 x 32
     - window: ``[slot][row][j]`` is the texel at column ``base + lane_id + j`` of row ``Y0 + row``
   * - ``feed_comp``
     - in
     - 56
     - partial composite of this lane's pixel
   * - ``result_valid``
     - out
     - 1
     - ``feed_valid`` 12 cycles later
   * - ``result_we``
     - out
     - 1
     - ``feed_valid`` and ``feed_lane_en`` 12 cycles later
   * - ``result_comp``
     - out
     - 56
     - new partial composite
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs

The issue guarantees, for every enabled lane and every enabled slot whose
row is valid, that ``(x0 + lane_id*dx) >>> 8`` minus ``base + lane_id``
is 0 to 3 and that ``(y0 + lane_id*dy) >>> 8`` equals the window's row
``Y0``. The tile picks its 2x2 footprint at that offset. A row with an
invalid anchor is sent as a window of transparent texels.

``result_*`` are driven by registers exactly 12 cycles after ``feed_*``
are sampled, the input and output registers included, whatever the
inputs. The tile has no stall and no handshake.
