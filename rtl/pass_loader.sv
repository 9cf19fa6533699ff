module pass_loader #(
  parameter int LAYERS_PER_PASS = 2
) (
  input  logic                                      core_clk,
  input  logic                                      stream_rst_n,
  input  logic                                      scan_en,

  input  logic                                      desc_valid,
  output logic                                      desc_ready,
  input  logic [6:0]                                desc_tx,
  input  logic [6:0]                                desc_ty,
  input  logic [2:0]                                desc_layers,
  input  logic                                      desc_frame_start,
  input  logic                                      desc_frame_end,
  input  logic [5:0][1:0]                           desc_layer,
  input  logic [5:0][12:0]                          desc_vy,
  input  logic [5:0][6:0]                           desc_vn,
  input  logic [5:0][9:0]                           desc_vk,
  input  logic [5:0][2:0]                           desc_vm,
  input  logic [3:0][8:0][31:0]                     layer_hom,
  input  logic [3:0][31:0]                          layer_z0,
  input  logic [3:0][15:0]                          layer_zx,
  input  logic [3:0][15:0]                          layer_zy,
  input  logic [3:0][7:0]                           layer_opacity,
  input  logic [3:0]                                layer_test,
  input  logic [3:0][12:0]                          layer_width,
  input  logic [3:0][12:0]                          layer_height,

  output logic [LAYERS_PER_PASS-1:0]                setup_slot_en,
  output logic [LAYERS_PER_PASS-1:0][45:0]          setup_x,
  output logic [LAYERS_PER_PASS-1:0][45:0]          setup_y,
  output logic [LAYERS_PER_PASS-1:0][45:0]          setup_w,
  output logic [LAYERS_PER_PASS-1:0][31:0]          setup_x_column,
  output logic [LAYERS_PER_PASS-1:0][31:0]          setup_x_row,
  output logic [LAYERS_PER_PASS-1:0][31:0]          setup_y_column,
  output logic [LAYERS_PER_PASS-1:0][31:0]          setup_y_row,
  output logic [LAYERS_PER_PASS-1:0][31:0]          setup_w_column,
  output logic [LAYERS_PER_PASS-1:0][31:0]          setup_w_row,
  output logic                                      setup_denominator_valid,
  input  logic                                      setup_denominator_take,
  output logic                                      setup_numerator_valid,
  input  logic                                      setup_numerator_take,

  output logic [1:0][LAYERS_PER_PASS-1:0]           pass_slot_en,
  output logic [1:0]                                pass_first,
  output logic [1:0]                                pass_last,
  output logic [1:0]                                pass_frame_start,
  output logic [1:0]                                pass_frame_end,
  output logic [1:0][LAYERS_PER_PASS-1:0][33:0]     pass_z,
  output logic [1:0][LAYERS_PER_PASS-1:0][15:0]     pass_zx,
  output logic [1:0][LAYERS_PER_PASS-1:0][15:0]     pass_zy,
  output logic [1:0][LAYERS_PER_PASS-1:0][7:0]      pass_alpha,
  output logic [1:0][LAYERS_PER_PASS-1:0]           pass_test,
  output logic [1:0][LAYERS_PER_PASS-1:0][15:0]     pass_column_low,
  output logic [1:0][LAYERS_PER_PASS-1:0][15:0]     pass_column_high,
  output logic [1:0][LAYERS_PER_PASS-1:0][12:0]     pass_row_low,
  output logic [1:0][LAYERS_PER_PASS-1:0][13:0]     pass_row_high,
  input  logic [1:0]                                pass_release
);

  function automatic int index_width(input int count);
    index_width = 1;
    while ((1 << index_width) < count) begin
      index_width++;
    end
  endfunction

  localparam int N = LAYERS_PER_PASS;
  localparam int SLOT_BITS = index_width(N);

  // control
  logic                 running;
  logic                 tile_pass;
  logic [SLOT_BITS-1:0] slot;
  logic [1:0]           value;
  logic [3:0]           step;
  logic                 parity;
  logic [1:0]           set_loaded;
  logic                 room;
  logic                 start;
  logic                 value_done;
  logic                 slot_done;
  logic                 pass_done;
  logic [2:0]           layers;
  logic                 two_passes;
  logic                 slot_enabled;
  logic [2:0]           entry;
  logic [1:0]           layer;

  // a count of 0 runs one layer and counts above 4 run four, so that every
  // pass has slot 0 and the pipeline never meets an empty row
  assign layers = (desc_layers == 3'd0) ? 3'd1 : (desc_layers > 3'd4) ? 3'd4 : desc_layers;
  assign two_passes = 32'(layers) > N;
  assign slot_enabled = (N * 32'(tile_pass) + 32'(slot)) < 32'(layers);
  assign entry = 3'(3 * 32'(tile_pass) + 32'(slot));
  assign layer = desc_layer[entry];

  assign room = !setup_denominator_valid && !setup_numerator_valid && !set_loaded[parity];
  assign start = !running && desc_valid && !desc_ready && room;
  assign value_done = running && (step == 4'd8);
  assign slot_done = value_done && (value == 2'd3);
  assign pass_done = slot_done && (32'(slot) == N - 1);

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      running <= 1'b0;
      tile_pass <= 1'b0;
      slot <= '0;
      value <= '0;
      step <= '0;
      parity <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= pass_done && (tile_pass || !two_passes);
      if (start) begin
        running <= 1'b1;
        slot <= '0;
        value <= '0;
        step <= '0;
      end else if (running) begin
        step <= value_done ? 4'd0 : step + 4'd1;
        if (value_done) begin
          value <= value + 2'd1;
        end
        if (slot_done) begin
          slot <= slot + SLOT_BITS'(1);
        end
        if (pass_done) begin
          running <= 1'b0;
          parity <= !parity;
          tile_pass <= !tile_pass && two_passes;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      setup_denominator_valid <= 1'b0;
      setup_numerator_valid <= 1'b0;
      set_loaded <= '0;
    end else begin
      setup_denominator_valid <= pass_done || (setup_denominator_valid && !setup_denominator_take);
      setup_numerator_valid <= pass_done || (setup_numerator_valid && !setup_numerator_take);
      for (int p = 0; p < 2; p++) begin
        set_loaded[p] <= (pass_done && (parity == p[0])) || (set_loaded[p] && !pass_release[p]);
      end
    end
  end

  // operands of the value in work
  logic [8:0][31:0] homography;
  logic [31:0]      column_coefficient;
  logic [31:0]      row_coefficient;
  logic [31:0]      constant;
  logic [6:0]       tx_bits;
  logic [6:0]       ty_bits;
  logic             first_bit;
  logic [39:0]      partial;
  logic [45:0]      origin;
  logic             operand_load;
  logic             operand_clock;

  assign homography = layer_hom[layer];
  assign operand_load = step == 4'd0;

  always_ff @(posedge core_clk) begin
    first_bit <= operand_load;
    if (operand_load) begin
      tx_bits <= desc_tx;
      ty_bits <= desc_ty;
    end else begin
      tx_bits <= tx_bits << 1;
      ty_bits <= ty_bits << 1;
    end
  end

  clock_gate u_operand_gate (
    .clock       (core_clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    case (value)
      2'd0: begin
        column_coefficient <= homography[0];
        row_coefficient <= homography[1];
        constant <= homography[2];
      end
      2'd1: begin
        column_coefficient <= homography[3];
        row_coefficient <= homography[4];
        constant <= homography[5];
      end
      2'd2: begin
        column_coefficient <= homography[6];
        row_coefficient <= homography[7];
        constant <= homography[8];
      end
      default: begin
        column_coefficient <= 32'(signed'(layer_zx[layer]));
        row_coefficient <= 32'(signed'(layer_zy[layer]));
        constant <= layer_z0[layer];
      end
    endcase
  end

  // c + 32*(a*tx + b*ty), one bit of tx and ty a step from the top
  assign origin = (46'(signed'(partial)) <<< 5) + 46'(signed'(constant));

  always_ff @(posedge core_clk) begin
    partial <= (first_bit ? 40'd0 : partial << 1) + (tx_bits[6] ? 40'(signed'(column_coefficient)) : 40'd0) + (ty_bits[6] ? 40'(signed'(row_coefficient)) : 40'd0);
  end

  // band bounds
  logic signed [9:0]  band_vk;
  logic signed [10:0] band_column_end;
  logic signed [12:0] band_vy;
  logic signed [13:0] band_row_end;
  logic [15:0]        column_low;
  logic [15:0]        column_high;
  logic [12:0]        row_low;
  logic [13:0]        row_high;

  assign band_vk = signed'(desc_vk[entry]);
  assign band_column_end = 11'(band_vk) + signed'({8'd0, desc_vm[entry]});
  assign band_vy = signed'(desc_vy[entry]);
  assign band_row_end = 14'(band_vy) + signed'({7'd0, desc_vn[entry]});
  assign column_low = band_vk[9] ? 16'd0 : {3'd0, band_vk[8:0], 4'd0};
  assign column_high = (16'(signed'({band_column_end, 4'd0})) < signed'({3'd0, layer_width[layer]})) ? 16'(signed'({band_column_end, 4'd0})) : {3'd0, layer_width[layer]};
  assign row_low = band_vy[12] ? 13'd0 : 13'(band_vy);
  assign row_high = (band_row_end < signed'({1'b0, layer_height[layer]})) ? 14'(band_row_end) : {1'b0, layer_height[layer]};

  // warp setup record, one gate per slot and value
  for (genvar slot_index = 0; slot_index < N; slot_index++) begin : g_record
    logic        slot_write;
    logic        x_write;
    logic        y_write;
    logic        w_write;
    logic        x_clock;
    logic        y_clock;
    logic        w_clock;
    logic        slot_en_stored;
    logic [45:0] x_stored;
    logic [45:0] y_stored;
    logic [45:0] w_stored;
    logic [31:0] x_column_stored;
    logic [31:0] x_row_stored;
    logic [31:0] y_column_stored;
    logic [31:0] y_row_stored;
    logic [31:0] w_column_stored;
    logic [31:0] w_row_stored;

    assign slot_write = value_done && (32'(slot) == slot_index);

    assign x_write = slot_write && (value == 2'd0);
    assign y_write = slot_write && (value == 2'd1);
    assign w_write = slot_write && (value == 2'd2);

    clock_gate u_x_gate (
      .clock       (core_clk),
      .enable      (x_write),
      .test_enable (scan_en),
      .gated_clock (x_clock)
    );

    clock_gate u_y_gate (
      .clock       (core_clk),
      .enable      (y_write),
      .test_enable (scan_en),
      .gated_clock (y_clock)
    );

    clock_gate u_w_gate (
      .clock       (core_clk),
      .enable      (w_write),
      .test_enable (scan_en),
      .gated_clock (w_clock)
    );

    always_ff @(posedge x_clock) begin
      slot_en_stored <= slot_enabled;
      x_stored <= origin;
      x_column_stored <= column_coefficient;
      x_row_stored <= row_coefficient;
    end

    always_ff @(posedge y_clock) begin
      y_stored <= origin;
      y_column_stored <= column_coefficient;
      y_row_stored <= row_coefficient;
    end

    always_ff @(posedge w_clock) begin
      w_stored <= origin;
      w_column_stored <= column_coefficient;
      w_row_stored <= row_coefficient;
    end

    assign setup_slot_en[slot_index] = slot_en_stored;
    assign setup_x[slot_index] = x_stored;
    assign setup_y[slot_index] = y_stored;
    assign setup_w[slot_index] = w_stored;
    assign setup_x_column[slot_index] = x_column_stored;
    assign setup_x_row[slot_index] = x_row_stored;
    assign setup_y_column[slot_index] = y_column_stored;
    assign setup_y_row[slot_index] = y_row_stored;
    assign setup_w_column[slot_index] = w_column_stored;
    assign setup_w_row[slot_index] = w_row_stored;
  end

  // issue sets, zero for empty slots
  for (genvar p = 0; p < 2; p++) begin : g_set
    logic [N-1:0]       slot_en_set;
    logic [N-1:0][33:0] z_set;
    logic [N-1:0][15:0] zx_set;
    logic [N-1:0][15:0] zy_set;
    logic [N-1:0][7:0]  alpha_set;
    logic [N-1:0]       test_set;
    logic [N-1:0][15:0] column_low_set;
    logic [N-1:0][15:0] column_high_set;
    logic [N-1:0][12:0] row_low_set;
    logic [N-1:0][13:0] row_high_set;

    assign pass_slot_en[p] = slot_en_set;
    assign pass_z[p] = z_set;
    assign pass_zx[p] = zx_set;
    assign pass_zy[p] = zy_set;
    assign pass_alpha[p] = alpha_set;
    assign pass_test[p] = test_set;
    assign pass_column_low[p] = column_low_set;
    assign pass_column_high[p] = column_high_set;
    assign pass_row_low[p] = row_low_set;
    assign pass_row_high[p] = row_high_set;

    for (genvar set_slot = 0; set_slot < N; set_slot++) begin : g_slot
      logic        set_write;
      logic        set_clock;
      logic        slot_en_stored;
      logic [33:0] z_stored;
      logic [15:0] zx_stored;
      logic [15:0] zy_stored;
      logic [7:0]  alpha_stored;
      logic        test_stored;
      logic [15:0] column_low_stored;
      logic [15:0] column_high_stored;
      logic [12:0] row_low_stored;
      logic [13:0] row_high_stored;

      assign set_write = slot_done && (parity == 1'(p)) && (32'(slot) == set_slot);

      clock_gate u_set_gate (
        .clock       (core_clk),
        .enable      (set_write),
        .test_enable (scan_en),
        .gated_clock (set_clock)
      );

      always_ff @(posedge set_clock) begin
        slot_en_stored <= slot_enabled;
        z_stored <= slot_enabled ? origin[33:0] : 34'd0;
        zx_stored <= slot_enabled ? column_coefficient[15:0] : 16'd0;
        zy_stored <= slot_enabled ? row_coefficient[15:0] : 16'd0;
        alpha_stored <= slot_enabled ? layer_opacity[layer] : 8'd0;
        test_stored <= slot_enabled && layer_test[layer];
        column_low_stored <= slot_enabled ? column_low : 16'd0;
        column_high_stored <= slot_enabled ? column_high : 16'd0;
        row_low_stored <= slot_enabled ? row_low : 13'd0;
        row_high_stored <= slot_enabled ? row_high : 14'd0;
      end

      assign slot_en_set[set_slot] = slot_en_stored;
      assign z_set[set_slot] = z_stored;
      assign zx_set[set_slot] = zx_stored;
      assign zy_set[set_slot] = zy_stored;
      assign alpha_set[set_slot] = alpha_stored;
      assign test_set[set_slot] = test_stored;
      assign column_low_set[set_slot] = column_low_stored;
      assign column_high_set[set_slot] = column_high_stored;
      assign row_low_set[set_slot] = row_low_stored;
      assign row_high_set[set_slot] = row_high_stored;

      // the pass marks ride with slot 0, which every pass writes
      if (set_slot == 0) begin : g_marks
        logic first_stored;
        logic last_stored;
        logic frame_start_stored;
        logic frame_end_stored;

        always_ff @(posedge set_clock) begin
          first_stored <= !tile_pass;
          last_stored <= tile_pass || !two_passes;
          frame_start_stored <= desc_frame_start;
          frame_end_stored <= desc_frame_end;
        end

        assign pass_first[p] = first_stored;
        assign pass_last[p] = last_stored;
        assign pass_frame_start[p] = frame_start_stored;
        assign pass_frame_end[p] = frame_end_stored;
      end
    end
  end

endmodule
