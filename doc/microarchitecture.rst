Unit interfaces
===============

The top's units meet at four interfaces: the descriptor and configuration
handed from the decoder to the sequencer, the pass handshake between the
band writer and the sequencer, the bank write queues, and the span issue.
All of them are in the ``core_clk`` domain. Every core unit is reset by
``stream_rst_n``, which is low while either domain is in reset (see the
specification, section Resets). The tiles take the same reset.

``stream_rst_n`` is a bus of equal registers, the last stage of the reset
logic copied, and each unit takes its own group of bits so that no copy
drives more than 32 loads. Bit 0 serves the input FIFO, the composite store
and the tiles. Registers that select wide data paths or enable clock gates
are copied in the same way inside the units (see Register copies).

Register copies
---------------

No flop may drive more than 32 sinks in the routed top, and two steps of the
flow add sinks that the RTL does not show. Scan stitching adds the next flop
of the chain to every flop, so a copy drives at most 31 functional loads.
The clock tree step copies each clock gate once for every group of at most
24 registers behind it, and every copy loads the gate's enable, so a gate
with ``n`` registers counts as ``ceil(n/24)`` loads of its enable. A 2:1
select counts two loads per data bit (the select and its inverse).

Every copy takes the same next value as the register that it copies, with
two exceptions. The bank reader's shift selects are fed from the four
rotation copies of their parity, so the selects of a level agree one cycle
after the rotation copies do. The decoder's ``pass_state_copy`` is a copy of
the PASS state decode and is set by the transitions into PASS, because
synthesis recodes the state register one-hot and the PASS flop would
otherwise carry every load. ``scripts/check_copies.sh`` proves every group
below equal.

.. list-table::
   :header-rows: 1

   * - register
     - unit
     - copies
     - loads of each copy
   * - ``shift_eight``, ``shift_four``, ``shift_two``, ``shift_one``
     - ``slot_reader``
     - 17, 16, 14, 13 select pairs per parity
     - copy ``c`` drives bits ``31c`` to ``31c + 30`` of the level's 16, 15,
       13 or 12 texels of 32 bits, at most 31
   * - ``pick_3``
     - ``slot_reader``
     - 2 per texel, row and parity
     - 16
   * - ``second_valid_copy``
     - ``band_writer``
     - 10 per bank
     - 15 of 136 head bits, 30
   * - ``spare_valid_copy``, ``skid_valid_1_copy``
     - ``packet_decoder``, ``input_port``
     - 35
     - 15 of 512 head bits, 30
   * - ``entry_valid_copy``
     - ``collector``
     - 17 per entry
     - 15 of 243 bits, 30
   * - ``operand_select``
     - ``pass_loader``
     - 4 per layer and value
     - 24 of the 96 operand bits
   * - ``d3_set_select``
     - ``span_sequencer``
     - 6 pairs per slot
     - one set field of at most 16 bits
   * - ``d1_z_sign``
     - ``span_sequencer``
     - 2 per slot, the sign of the depth step
     - sign extension of the step over bits 20 to 26 or 27 to 33 of the
       ``d2_z`` adder
   * - ``constant_sign``
     - ``pass_loader``
     - 4, of ``constant[31]``
     - sign extension of the constant over 3, 3, 4 and 4 bits of the
       ``origin`` adder, from bit 32 up
   * - ``pass_state_copy``
     - ``packet_decoder``
     - 1, of ``state == PASS``
     - load of the 7-bit ``pass_rows``, the state keeping the ``row_index``
       clear and the slot index
   * - ``issue_valid``
     - ``span_sequencer``
     - ``LAYERS_PER_PASS`` + 2
     - one for each slot's bank reader, one for the store and collector,
       one for the window trunk (15 gate copies of the first span stage and
       ``valid_delay[1]``)
   * - ``valid_delay[1]``, ``valid_delay[2]``
     - ``window_trunk``
     - 1 each
     - 15 gate copies of a span stage (337 registers) and the next stage,
       plus the enable copies below on ``valid_delay[2]``
   * - ``span_enable``
     - ``window_trunk``
     - 1, of ``valid_delay[3]``
     - 15 gate copies of the last span stage
   * - ``window_enable``
     - ``window_trunk``
     - 4, of ``valid_delay[3]``, one per slot and row
     - 16 gate copies (384 registers)
   * - ``launch_enable``
     - ``window_trunk``
     - 8, of ``valid_delay[4]``, one per tile
     - 15 gate copies of the tile's launch span (337 registers, 505 at three
       layers per pass)
   * - ``texel_enable``
     - ``window_trunk``
     - 8 per slot, of ``valid_delay[4]``, one per tile and slot
     - 14 gate copies (the slot's 2 x 5 texels, 320 registers)
   * - ``launch_valid``
     - ``window_trunk``
     - 8, one per tile
     - the tile's ``feed_valid`` pin
   * - ``issue_read_delay[4:2]``, ``issue_read_upper``
     - ``composite_store``
     - 2 per stage, lanes 0 to 3 and lanes 4 to 7
     - 12 gate copies (four lanes of 56 registers) and the next stage

The clock tree step groups registers by place as well as by count, so a gate
can take more copies than ``ceil(n/24)``. The enables above therefore keep
at most 17 such loads each at two layers per pass. At three, a tile's
``launch_enable`` carries 22.

The loads of a sign extension or a state decode follow the logic mapping
rather than the RTL alone. Between two syntheses of nearly the same RTL the
depth step's sign moved from 22 to 33 loads, so the sign and state copies
above are sized to keep at most 18 on the synthesized top.

Descriptor and configuration
----------------------------

``packet_decoder`` holds one screen-tile descriptor at a time and offers
it to ``span_sequencer``, which takes it when the screen tile starts.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - function
   * - ``desc_valid``
     - 1
     - a descriptor is waiting
   * - ``desc_ready``
     - 1
     - the sequencer takes it in this cycle
   * - ``desc_tx``, ``desc_ty``
     - 7, 7
     - screen tile position
   * - ``desc_layers``
     - 3
     - layer count, 1 to 4
   * - ``desc_frame_start``
     - 1
     - a frame-start header came before this descriptor
   * - ``desc_frame_end``
     - 1
     - last screen tile of the frame
   * - ``desc_layer``
     - 6 x 2
     - layer index per slot entry (``3*pass + slot``)
   * - ``desc_vy``, ``desc_vn``
     - 6 x 13, 6 x 7
     - band rectangle rows per entry
   * - ``desc_vk``, ``desc_vm``
     - 6 x 10, 6 x 3
     - band rectangle segments per entry
   * - ``layer_hom``
     - 4 x 9 x 32
     - homography coefficients per layer
   * - ``layer_z0``, ``layer_zx``, ``layer_zy``
     - 4 x 32, 4 x 16, 4 x 16
     - depth plane per layer
   * - ``layer_opacity``, ``layer_test``
     - 4 x 8, 4
     - opacity and depth test per layer
   * - ``layer_width``, ``layer_height``
     - 4 x 13, 4 x 13
     - source size per layer

The ``layer_*`` outputs are the decoder's configuration registers. While a
descriptor waits, the decoder holds any later layer header, so the
sequencer copies the configuration that belongs to the screen tile when it
takes the descriptor.

Pass handshake
--------------

Passes are numbered in the order in which screen tiles and their passes
arrive, from 0 after a reset, and pass ``k`` uses buffer half ``k mod 2``.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - function
   * - ``pass_written``
     - ``band_writer``
     - one-cycle pulse: every beat of the next pass, in order, is in the banks
   * - ``pass_issued``
     - ``span_sequencer``
     - one-cycle pulse: the last issue of a pass has been made

The sequencer starts pass ``k`` only after the ``k+1``-th ``pass_written``
pulse. The band writer takes the beats of pass ``k`` and the end of the
pass only while at most one earlier pass is unissued, that is after the
``(k-1)``-th ``pass_issued`` pulse (for pass 0 and 1, at once), so written
passes never run more than two ahead of the issue. It holds the writes of
pass ``k`` until the bank reads of that issue are done, two cycles later.
A pass of a single empty update (no beats) is written as soon as its end
is taken.

Bank write queues
-----------------

Bank ``b`` is ``8*slot + 4*parity + column``. The band writer keeps a
two-entry queue per bank and shows its head to ``bank_reader``.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - function
   * - ``bank_write_valid``
     - 8N
     - the queue of bank ``b`` holds a word
   * - ``bank_write_address``
     - 8N x 8
     - its address, ``{half, (Y >> 1) mod 32, segment mod 4}``
   * - ``bank_write_data``
     - 8N x 128
     - its four texels, texel 0 in bits 31:0
   * - ``bank_write_take``
     - 8N
     - the bank is written in this cycle; the queue drops its head

``bank_write_take`` is ``bank_write_valid`` and not a read of that bank
in the same cycle.

Span issue
----------

``span_sequencer`` drives one issue per cycle from registers.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - function
   * - ``issue_valid``
     - ``N`` + 2
     - an issue, the same in every bit: bit ``s`` for slot ``s`` of ``bank_reader``, bit ``N`` for the store and collector, bit ``N`` + 1 for the window trunk
   * - ``issue_lane_en``
     - 8
     - lanes served
   * - ``issue_pass_start``
     - 1
     - first issue of a pass; the kept bank words are cleared
   * - ``issue_first_pass``
     - 1
     - first pass of the screen tile (clear value, no store read)
   * - ``issue_last_pass``
     - 1
     - last pass of the screen tile (results are final)
   * - ``issue_tile_end``
     - 1
     - last issue of the screen tile's last pass
   * - ``issue_frame_start``, ``issue_frame_end``
     - 1, 1
     - the screen tile's frame marks
   * - ``issue_address``
     - 7
     - composite store address, ``4*row + span``
   * - ``issue_half``
     - 1
     - buffer half of the pass
   * - ``issue_slot_en``
     - N
     - the slot holds a layer
   * - ``issue_row_ok``
     - N x 2
     - window row 0 and row 1 lie inside the layer and the band, and the row's anchors are valid
   * - ``issue_row``
     - N x 16
     - window row ``Y0``, signed
   * - ``issue_base``
     - N x 16
     - window column ``A``, signed
   * - ``issue_column_low``, ``issue_column_high``
     - N x 16, N x 16
     - texels at columns from ``low`` to ``high - 1`` are kept, others cleared
   * - ``issue_x0``, ``issue_dx``, ``issue_y0``, ``issue_dy``
     - N x 24, N x 22, N x 24, N x 22
     - lane 0 coordinates and steps
   * - ``issue_z0``, ``issue_dz``
     - N x 34, N x 16
     - lane 0 depth plane value and step
   * - ``issue_alpha``, ``issue_test``
     - N x 8, N
     - opacity and depth test

The issue's reads of the banks and of the composite store are made by
``bank_reader`` and ``composite_store`` in the cycle after the issue, and
the window, the span fields and the partial composite reach every tile's
``feed_*`` in the same cycle.

Drain state
-----------

``collector`` reports the drain to the sequencer.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - function
   * - ``drain_tiles``
     - 2
     - count of completed drains, wrapping
   * - ``drain_next``
     - 8
     - addresses of the current drain already read, 0 to 128

The sequencer counts the screen tiles whose last pass it has issued. With
one drain owed, a first-pass issue at address ``a`` waits until
``drain_next > a``, and an issue of any later pass waits until no drain is
owed.

Tile over steps
---------------

An over step (``tile_over``) adds one row of the multiply for each bit
``i`` of the lower channel ``D``, the transparency ``t`` shifted left by
``i`` when the bit is set, to the rounding constant 128, which gives
``q = D*t + 128``. The rows are kept in carry-save form, a sum and a carry
vector of 18 bits per channel with one full-adder level per row, so a
register can stand between any two rows without a carry chain. The fold
then adds ``q`` at bit 0 and at bit 8 and the upper channel at bit 16 (see
the arithmetic specification, section Blend). Three full-adder levels
reduce these five terms to two, and one 27-bit carry chain and the
saturation give the channel.

The parameter ``CUTS`` of each step places its registers: bits 0 to 9
after a row, bit 10 after the fold and bit 11 on the result. With two
slots the stage table of the specification gives this layout:

.. list-table::
   :header-rows: 1

   * - registers
     - ``CUTS``
     - written at the end of
     - contents
   * - ``g_over[1]``, after row 5
     - ``12'h420``
     - T7
     - sum and carry, lower and upper items
   * - ``g_over[1]``, after the fold
     -
     - T8
     - folded sum and carry, 27 bits per channel
   * - ``g_over[2]``, after row 2
     - ``12'hA04``
     - T9
     - sum and carry, lower and upper items
   * - ``g_over[2]``, after row 9
     -
     - T10
     - sum and carry, upper item
   * - ``g_over[2]``, result
     -
     - T11
     - blended colour, the output register

The first step's result is not registered, and the second step's rows 0
to 2 follow its saturation in T9. The upper item of the second step is
delayed two stages, so that it enters with the first step's result. With
three slots every step takes two stages (``12'h820``), registered after
row 5 and on the result.

Each partial product is the output of its own ``tile_product`` instance.
Synthesis keeps every module as a unit, so it cannot copy the products
into the adders, and each lower bit loads eight product gates and each
transparency bit one gate per row and channel of its stage.
The over steps therefore take no register copies.

``tile_order`` gives the stack as one-hot selects, so the reorder in T6 is
an AND-OR of the items' colours with no decode after the order. Other
copies in the tile are sized for at most 31 functional loads at placement:
the footprint offset has one copy per half byte of the footprint (32 per
slot), and the lane number four copies, one each for ``x`` and ``y`` and
two for the depth step, split between the low and high halves of its rows.
