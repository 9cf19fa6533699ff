module packet_decoder #(
  parameter LAYERS_PER_PASS = 2
) (
  input  logic                  core_clk,
  input  logic                  stream_rst_n,
  input  logic                  scan_en,
  input  logic                  read_valid,
  input  logic [511:0]          read_data,
  output logic                  read_ready,
  output logic                  desc_valid,
  input  logic                  desc_ready,
  output logic [6:0]            desc_tx,
  output logic [6:0]            desc_ty,
  output logic [2:0]            desc_layers,
  output logic                  desc_frame_start,
  output logic                  desc_frame_end,
  output logic [5:0][1:0]       desc_layer,
  output logic [5:0][12:0]      desc_vy,
  output logic [5:0][6:0]       desc_vn,
  output logic [5:0][9:0]       desc_vk,
  output logic [5:0][2:0]       desc_vm,
  output logic [3:0][8:0][31:0] layer_hom,
  output logic [3:0][31:0]      layer_z0,
  output logic [3:0][15:0]      layer_zx,
  output logic [3:0][15:0]      layer_zy,
  output logic [3:0][7:0]       layer_opacity,
  output logic [3:0]            layer_test,
  output logic [3:0][12:0]      layer_width,
  output logic [3:0][12:0]      layer_height,
  output logic                  beat_valid,
  input  logic                  beat_ready,
  output logic                  beat_pass_end,
  output logic [1:0]            beat_slot,
  output logic [5:0]            beat_row,
  output logic [1:0]            beat_segment,
  output logic [511:0]          beat_data
);

  localparam logic [31:0] MARKER = 32'h00FF_FFFF;
  localparam logic [1:0] LAST_SLOT = 2'(LAYERS_PER_PASS - 1);

  typedef enum logic [2:0] {
    DISCARD,
    HEADER,
    LOAD,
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
  logic         tile_clock;
  logic         read_header;
  logic         frame_pending;
  logic         layer_write;
  logic         tile_accept;

  logic [3:0][5:0] update_row_start;
  logic [3:0][6:0] update_rows;
  logic [3:0][1:0] update_segment_start;
  logic [3:0][2:0] update_segments;

  logic [1:0] layer_index;
  logic       last_layer;
  logic       last_of_pass;
  logic       second_pass;
  logic [6:0] rows_left;
  logic [2:0] segments_left;
  logic [2:0] row_segments;
  logic [1:0] first_segment;
  logic [5:0] row;
  logic [1:0] segment;

  // stream head
  assign read_header = read_data[511:480] == MARKER;
  assign read_ready = !head_valid || head_taken;

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      head_valid <= 1'b0;
    end else if (read_ready) begin
      head_valid <= read_valid;
    end
  end

  assign head_load = read_ready && read_valid;

  clock_gate u_head_gate (
    .clock       (core_clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= read_data;
    head_frame <= read_header && read_data[479:476] == 4'd1;
    head_layer <= read_header && read_data[479:476] == 4'd2;
    head_tile <= read_header && read_data[479:476] == 4'd3;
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

  // position in the update rectangles
  assign last_layer = layer_index == 2'd3 || {1'b0, layer_index} == desc_layers - 3'd1;
  assign last_of_pass = last_layer || layer_index == LAST_SLOT;
  assign second_pass = {1'b0, layer_index} >= 3'(LAYERS_PER_PASS);

  // texel beats and pass ends to the band writer
  assign beat_valid = (state == BEATS && head_valid) || (state == END && last_of_pass);
  assign beat_pass_end = state == END;
  assign beat_slot = second_pass ? layer_index - 2'(LAYERS_PER_PASS) : layer_index;
  assign beat_row = row;
  assign beat_segment = segment;
  assign beat_data = head_data;

  // sequence
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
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
            state <= LOAD;
          end
        end
        LOAD: begin
          if (update_rows[layer_index] == 7'd0 || update_segments[layer_index] == 3'd0) begin
            state <= END;
          end else begin
            state <= BEATS;
          end
        end
        BEATS: begin
          if (head_taken && segments_left == 3'd1 && rows_left == 7'd1) begin
            state <= END;
          end
        end
        END: begin
          if (!last_of_pass || beat_ready) begin
            state <= last_layer ? HEADER : LOAD;
          end
        end
        default: begin
          state <= DISCARD;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (tile_accept) begin
      layer_index <= 2'd0;
    end else if (state == END && !last_layer && (!last_of_pass || beat_ready)) begin
      layer_index <= layer_index + 2'd1;
    end
  end

  // rows and segments of the current update rectangle
  always_ff @(posedge core_clk) begin
    if (state == LOAD) begin
      rows_left <= update_rows[layer_index];
      segments_left <= update_segments[layer_index];
      row_segments <= update_segments[layer_index];
      first_segment <= update_segment_start[layer_index];
      row <= update_row_start[layer_index];
      segment <= update_segment_start[layer_index];
    end else if (state == BEATS && head_taken) begin
      if (segments_left == 3'd1) begin
        rows_left <= rows_left - 7'd1;
        segments_left <= row_segments;
        row <= row + 6'd1;
        segment <= first_segment;
      end else begin
        segments_left <= segments_left - 3'd1;
        segment <= segment + 2'd1;
      end
    end
  end

  // frame start mark for the next descriptor
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      frame_pending <= 1'b0;
    end else if ((state == DISCARD || state == HEADER) && head_valid && head_frame) begin
      frame_pending <= 1'b1;
    end else if (tile_accept) begin
      frame_pending <= 1'b0;
    end
  end

  // descriptor
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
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
      assign desc_layer[entry] = '0;
      assign desc_vy[entry] = '0;
      assign desc_vn[entry] = '0;
      assign desc_vk[entry] = '0;
      assign desc_vm[entry] = '0;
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

  // layer configuration, its gate also opens for the reset
  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    logic         layer_load;
    logic         layer_clock;
    logic [394:8] fields;

    assign layer_load = !stream_rst_n || (layer_write && head_data[1:0] == 2'(layer));

    clock_gate u_layer_gate (
      .clock       (core_clk),
      .enable      (layer_load),
      .test_enable (scan_en),
      .gated_clock (layer_clock)
    );

    always_ff @(posedge layer_clock) begin
      if (!stream_rst_n) begin
        fields <= '0;
      end else begin
        fields <= head_data[394:8];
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
