module packet_decoder #(
  parameter LAYERS_PER_PASS = 2
) (
  input  logic                            core_clk,
  input  logic [13:0]                     stream_rst_n,
  input  logic                            scan_en,
  input  logic                            read_valid,
  input  logic [511:0]                    read_data,
  output logic                            read_ready,
  output logic                            desc_valid,
  input  logic                            desc_ready,
  output logic [6:0]                      desc_tx,
  output logic [6:0]                      desc_ty,
  output logic [2:0]                      desc_layers,
  output logic                            desc_frame_start,
  output logic                            desc_frame_end,
  output logic [5:0][1:0]                 desc_layer,
  output logic [5:0][12:0]                desc_vy,
  output logic [5:0][6:0]                 desc_vn,
  output logic [5:0][9:0]                 desc_vk,
  output logic [5:0][2:0]                 desc_vm,
  output logic [3:0][8:0][31:0]           layer_hom,
  output logic [3:0][31:0]                layer_z0,
  output logic [3:0][15:0]                layer_zx,
  output logic [3:0][15:0]                layer_zy,
  output logic [3:0][7:0]                 layer_opacity,
  output logic [3:0]                      layer_test,
  output logic [3:0][12:0]                layer_width,
  output logic [3:0][12:0]                layer_height,
  output logic                            beat_valid,
  input  logic                            beat_ready,
  output logic                            beat_pass_end,
  output logic [1:0]                      beat_slot,
  output logic [LAYERS_PER_PASS-1:0][5:0] beat_row,
  output logic [LAYERS_PER_PASS-1:0][1:0] beat_segment,
  output logic [511:0]                    beat_data
);

  localparam logic [31:0] MARKER = 32'h00FF_FFFF;
  localparam logic [1:0] LAST_SLOT = 2'(LAYERS_PER_PASS - 1);
  localparam int N = LAYERS_PER_PASS;

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    PASS,
    SELECT,
    BEATS,
    END
  } state_t;

  state_t state;

  logic         head_valid;
  logic [511:0] head_data;
  logic         head_frame;
  logic         head_layer;
  logic         head_tile;
  logic         head_taken;
  logic         head_load;
  logic         head_clock;
  logic         read_take;
  logic         spare_valid;
  logic         spare_valid_next;
  logic [34:0]  spare_valid_copy;
  logic         head_valid_next;
  logic [511:0] spare_data;
  logic         spare_frame;
  logic         spare_layer;
  logic         spare_tile;
  logic         spare_load;
  logic         spare_clock;
  logic         tile_clock;
  logic         read_header;
  logic         frame_pending;
  logic         layer_write;
  logic         tile_accept;

  logic [3:0][5:0] update_row_start;
  logic [3:0][6:0] update_rows;
  logic [3:0][1:0] update_segment_start;
  logic [3:0][2:0] update_segments;

  // pass index copies 0 to N-1 serve each slot's widest rows, then one each
  // layer_index, select_layer, next_layer and lookahead_layer
  logic         pass_index;
  logic         pass_index_next;
  logic [N+3:0] pass_index_copy;
  logic [1:0]   slot_index;
  logic [1:0]   slot_index_next;
  logic [1:0]   beat_slot_copy;
  logic [1:0]   select_slot;
  logic [1:0]   layer_index;
  logic [1:0]   select_layer;

  logic       last_layer;
  logic       last_of_pass;
  logic       last_pass;
  logic       pass_state_copy;
  logic [6:0] row_index;
  logic [6:0] pass_rows;
  logic [6:0] widest_rows;
  logic       has_row;
  logic       row_done;
  logic       advance;
  logic       pass_done;
  logic [1:0] next_slot;
  logic [6:0] next_row_index;
  logic [1:0] next_layer;
  logic [1:0] lookahead_layer;
  logic       next_has_row;
  logic [2:0] segments_left;
  logic [5:0] row;
  logic [1:0] segment;
  logic [5:0] row_next;
  logic [1:0] segment_next;

  // stream head behind a spare entry, so that the FIFO's read enable comes
  // from a register and not from the band writer's queue check
  assign read_header = read_data[511:480] == MARKER;
  assign read_ready = !spare_valid;
  assign read_take = read_valid && read_ready;
  assign spare_load = read_take && head_valid && !head_taken;
  assign head_load = spare_valid ? head_taken : read_take && (!head_valid || head_taken);

  always_comb begin
    if (!stream_rst_n[0]) begin
      head_valid_next = 1'b0;
      spare_valid_next = 1'b0;
    end else begin
      head_valid_next = spare_valid || read_take || (head_valid && !head_taken);
      spare_valid_next = spare_load || (spare_valid && !head_taken);
    end
  end

  always_ff @(posedge core_clk) begin
    head_valid <= head_valid_next;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    spare_valid <= spare_valid_next;
  end

  // spare_valid picks the source of every head bit, two loads a bit, so
  // each 15 bits of the head take their own copy of it
  for (genvar c = 0; c < 35; c++) begin : g_spare_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      spare_valid_copy[c] <= spare_valid_next;
    end
  end

  clock_gate u_spare_gate (
    .clock       (core_clk),
    .enable      (spare_load),
    .test_enable (scan_en),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= read_data;
    spare_frame <= read_header && read_data[479:476] == 4'd1;
    spare_layer <= read_header && read_data[479:476] == 4'd2;
    spare_tile <= read_header && read_data[479:476] == 4'd3;
  end

  clock_gate u_head_gate (
    .clock       (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    for (int b = 0; b < 512; b++) begin
      head_data[b] <= spare_valid_copy[b / 15] ? spare_data[b] : read_data[b];
    end
    if (spare_valid) begin
      head_frame <= spare_frame;
      head_layer <= spare_layer;
      head_tile <= spare_tile;
    end else begin
      head_frame <= read_header && read_data[479:476] == 4'd1;
      head_layer <= read_header && read_data[479:476] == 4'd2;
      head_tile <= read_header && read_data[479:476] == 4'd3;
    end
  end

  // a layer or screen-tile header waits while a descriptor is offered
  always_comb begin
    case (state)
      DISCARD: head_taken = head_valid;
      HEADER:  head_taken = head_valid && !((head_layer || head_tile) && desc_valid);
      BEATS:   head_taken = head_valid && beat_ready;
      default: head_taken = 1'b0;
    endcase
  end

  assign layer_write = state == HEADER && head_valid && head_layer && !desc_valid;
  assign tile_accept = state == HEADER && head_valid && head_tile && !desc_valid;

  // position in the update rectangles. Each layer index selects among the
  // four layers' fields on its own pass index copy, and the SELECT state
  // takes its own slot copy.
  assign layer_index = pass_index_copy[N] ? slot_index + 2'(LAYERS_PER_PASS) : slot_index;
  assign select_layer = pass_index_copy[N+1] ? select_slot + 2'(LAYERS_PER_PASS) : select_slot;
  assign last_layer = layer_index == 2'd3 || {1'b0, layer_index} == desc_layers - 3'd1;
  assign last_of_pass = last_layer || slot_index == LAST_SLOT;
  assign last_pass = pass_index || desc_layers <= 3'(LAYERS_PER_PASS);
  assign has_row = row_index < update_rows[layer_index] && update_segments[layer_index] != 3'd0;
  assign row_done = state == BEATS && head_taken && segments_left == 3'd1;
  assign advance = (state == SELECT && !has_row) || row_done;
  assign pass_done = last_of_pass && row_index + 7'd1 >= pass_rows;

  // the position after this one, so that back-to-back rows need no select cycle
  assign next_slot = last_of_pass ? 2'd0 : slot_index + 2'd1;
  assign next_row_index = last_of_pass ? row_index + 7'd1 : row_index;
  assign next_layer = pass_index_copy[N+2] ? next_slot + 2'(LAYERS_PER_PASS) : next_slot;
  assign lookahead_layer = pass_index_copy[N+3] ? next_slot + 2'(LAYERS_PER_PASS) : next_slot;
  assign next_has_row = next_row_index < update_rows[lookahead_layer] && update_segments[lookahead_layer] != 3'd0 &&
                        {1'b0, lookahead_layer} < desc_layers;

  // rows of the pass, the most that any of its slots sends, each slot on its
  // own copy of the pass index
  always_comb begin
    widest_rows = 7'd0;
    for (int slot = 0; slot < LAYERS_PER_PASS; slot++) begin
      for (int layer = 0; layer < 4; layer++) begin
        if (layer == (pass_index_copy[slot] ? LAYERS_PER_PASS + slot : slot) && 3'(layer) < desc_layers &&
            update_segments[layer] != 3'd0 && update_rows[layer] > widest_rows) begin
          widest_rows = update_rows[layer];
        end
      end
    end
  end

  // texel beats and pass ends to the band writer
  assign beat_valid = (state == BEATS && head_valid) || state == END;
  assign beat_pass_end = state == END;
  assign beat_slot = beat_slot_copy;
  assign beat_data = head_data;

  // sequence
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      state <= DISCARD;
    end else begin
      case (state)
        DISCARD: begin
          if (head_valid && head_frame) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (tile_accept) begin
            state <= PASS;
          end
        end
        PASS: begin
          state <= SELECT;
        end
        SELECT: begin
          if (has_row) begin
            state <= BEATS;
          end else if (pass_done) begin
            state <= END;
          end
        end
        BEATS: begin
          if (row_done) begin
            if (pass_done) begin
              state <= END;
            end else if (!next_has_row) begin
              state <= SELECT;
            end
          end
        end
        END: begin
          if (beat_ready) begin
            state <= state_t'(last_pass ? HEADER : PASS);
          end
        end
        default: begin
          state <= DISCARD;
        end
      endcase
    end
  end

  // rows are sent in turn across the pass's slots, so that the bank writes
  // of a pass spread over both slots' banks
  assign pass_index_next = tile_accept ? 1'b0 : (state == END && beat_ready) ? 1'b1 : pass_index;

  (* keep *)
  always_ff @(posedge core_clk) begin
    pass_index <= pass_index_next;
  end

  for (genvar c = 0; c < N + 4; c++) begin : g_pass_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      pass_index_copy[c] <= pass_index_next;
    end
  end

  assign slot_index_next = (state == PASS) ? 2'd0 : advance ? next_slot : slot_index;

  (* keep *)
  always_ff @(posedge core_clk) begin
    slot_index <= slot_index_next;
  end

  // the band writer and the SELECT state each take a copy of the slot
  (* keep *)
  always_ff @(posedge core_clk) begin
    beat_slot_copy <= slot_index_next;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    select_slot <= slot_index_next;
  end

  // the PASS state clears the row index and loads the pass's rows, too many
  // loads for one flop, so the rows take a copy of it made from the
  // transitions into PASS
  (* keep *)
  always_ff @(posedge core_clk) begin
    pass_state_copy <= stream_rst_n[0] && (tile_accept || (state == END && beat_ready && !last_pass));
  end

  always_ff @(posedge core_clk) begin
    if (state == PASS) begin
      row_index <= 7'd0;
    end else if (advance) begin
      row_index <= next_row_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pass_state_copy) begin
      pass_rows <= widest_rows;
    end
  end

  // segments of the current row
  always_comb begin
    row_next = row;
    segment_next = segment;
    if (state == SELECT) begin
      row_next = update_row_start[select_layer] + row_index[5:0];
      segment_next = update_segment_start[select_layer];
    end else if (row_done) begin
      row_next = update_row_start[next_layer] + next_row_index[5:0];
      segment_next = update_segment_start[next_layer];
    end else if (state == BEATS && head_taken) begin
      segment_next = segment + 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == SELECT) begin
      segments_left <= update_segments[select_layer];
    end else if (row_done) begin
      segments_left <= update_segments[next_layer];
    end else if (state == BEATS && head_taken) begin
      segments_left <= segments_left - 3'd1;
    end
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    row <= row_next;
    segment <= segment_next;
  end

  // the band writer's address registers take a copy of the row and segment
  // for each slot's eight banks
  for (genvar c = 0; c < N; c++) begin : g_beat_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      beat_row[c] <= row_next;
      beat_segment[c] <= segment_next;
    end
  end

  // frame start mark for the next descriptor
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      frame_pending <= 1'b0;
    end else if ((state == DISCARD || state == HEADER) && head_valid && head_frame) begin
      frame_pending <= 1'b1;
    end else if (tile_accept) begin
      frame_pending <= 1'b0;
    end
  end

  // descriptor
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      desc_valid <= 1'b0;
    end else if (tile_accept) begin
      desc_valid <= 1'b1;
    end else if (desc_ready) begin
      desc_valid <= 1'b0;
    end
  end

  clock_gate u_tile_gate (
    .clock       (core_clk),
    .enable      (tile_accept),
    .test_enable (scan_en),
    .gated_clock (tile_clock)
  );

  always_ff @(posedge tile_clock) begin
    desc_tx <= head_data[6:0];
    desc_ty <= head_data[13:7];
    desc_layers <= head_data[16:14];
    desc_frame_end <= head_data[17];
    desc_frame_start <= frame_pending;
  end

  // slot entries, only those that a layer can reach are kept
  for (genvar entry = 0; entry < 6; entry++) begin : g_entry
    localparam int SLOT = entry % 3;
    localparam int BASE = 24 + 72 * entry;
    localparam bit USED = SLOT < LAYERS_PER_PASS && LAYERS_PER_PASS * (entry / 3) + SLOT < 4;

    if (USED) begin : g_kept
      always_ff @(posedge tile_clock) begin
        desc_layer[entry] <= head_data[BASE+:2];
        desc_vy[entry] <= head_data[BASE+2+:13];
        desc_vn[entry] <= head_data[BASE+15+:7];
        desc_vk[entry] <= head_data[BASE+22+:10];
        desc_vm[entry] <= head_data[BASE+32+:3];
      end
    end else begin : g_unused
      always_comb desc_layer[entry] = '0;
      always_comb desc_vy[entry] = '0;
      always_comb desc_vn[entry] = '0;
      always_comb desc_vk[entry] = '0;
      always_comb desc_vm[entry] = '0;
    end
  end

  for (genvar layer = 0; layer < 4; layer++) begin : g_update
    localparam int ENTRY = 3 * (layer / LAYERS_PER_PASS) + layer % LAYERS_PER_PASS;
    localparam int BASE = 24 + 72 * ENTRY;

    always_ff @(posedge tile_clock) begin
      update_row_start[layer] <= head_data[BASE+35+:6];
      update_rows[layer] <= head_data[BASE+48+:7];
      update_segment_start[layer] <= head_data[BASE+55+:2];
      update_segments[layer] <= head_data[BASE+65+:3];
    end
  end

  // layer configuration, its gate also opens for the reset. The reset clears
  // 387 bits of every layer, so each 30 bits take their own reset copy.
  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    logic         layer_load;
    logic         layer_clock;
    logic [394:8] fields;

    assign layer_load = !stream_rst_n[0] || (layer_write && head_data[1:0] == 2'(layer));

    clock_gate u_layer_gate (
      .clock       (core_clk),
      .enable      (layer_load),
      .test_enable (scan_en),
      .gated_clock (layer_clock)
    );

    always_ff @(posedge layer_clock) begin
      for (int b = 8; b <= 394; b++) begin
        fields[b] <= stream_rst_n[1 + (b - 8) / 30] && head_data[b];
      end
    end

    assign layer_hom[layer] = fields[295:8];
    assign layer_z0[layer] = fields[327:296];
    assign layer_zx[layer] = fields[343:328];
    assign layer_zy[layer] = fields[359:344];
    assign layer_opacity[layer] = fields[367:360];
    assign layer_test[layer] = fields[368];
    assign layer_width[layer] = fields[381:369];
    assign layer_height[layer] = fields[394:382];
  end

endmodule
