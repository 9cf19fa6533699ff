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
  // with two slots a pass reads entries 0, 1, 3 and 4 only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0][12:0]                          desc_vy,
  input  logic [5:0][6:0]                           desc_vn,
  input  logic [5:0][9:0]                           desc_vk,
  input  logic [5:0][2:0]                           desc_vm,
  /* verilator lint_on UNUSEDSIGNAL */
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

  // a value loads its operands at step 0, takes one bit of tx and ty a step
  // at steps 1 to 7, resolves its sum at step 8 and its origin at step 9, and
  // is written at step 10
  localparam logic [3:0] LAST_STEP = 4'd10;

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

  // a count of 0 runs one layer and counts above 4 run four, so that every
  // pass has slot 0 and the pipeline never meets an empty row
  assign layers = (desc_layers == 3'd0) ? 3'd1 : (desc_layers > 3'd4) ? 3'd4 : desc_layers;
  assign two_passes = 32'(layers) > N;
  assign slot_enabled = (N * 32'(tile_pass) + 32'(slot)) < 32'(layers);

  assign room = !setup_denominator_valid && !setup_numerator_valid && !set_loaded[parity];
  assign start = !running && desc_valid && !desc_ready && room;
  assign value_done = running && (step == LAST_STEP);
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

  // slot and value of the next cycle, from which the selects are registered
  logic [SLOT_BITS-1:0] next_slot;
  logic [1:0]           next_value;
  logic                 next_enabled;
  logic [1:0]           next_layer;

  assign next_slot = start ? '0 : slot_done ? slot + SLOT_BITS'(1) : slot;
  assign next_value = start ? 2'd0 : value_done ? value + 2'd1 : value;
  assign next_enabled = (N * 32'(tile_pass) + 32'(next_slot)) < 32'(layers);

  always_comb begin
    next_layer = 2'd0;
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < N; s++) begin
        if ((32'(tile_pass) == t) && (32'(next_slot) == s)) begin
          next_layer = desc_layer[3*t+s];
        end
      end
    end
  end

  // a select per layer and value in four copies, each driving 24 of the 96
  // bits of the three operand words, so that none drives more than 31 with
  // its scan link; keep on each copy's block stops synthesis from merging
  // the copies. an empty slot selects no depth plane, which clears its issue set
  logic [3:0][3:0]      operand_pick;
  logic [3:0][3:0][3:0] operand_select;

  for (genvar l = 0; l < 4; l++) begin : g_operand_layer
    for (genvar v = 0; v < 4; v++) begin : g_operand_value
      assign operand_pick[l][v] = (next_layer == 2'(l)) && (next_value == 2'(v)) && ((v != 3) || next_enabled);

      for (genvar c = 0; c < 4; c++) begin : g_copy
        (* keep *)
        always_ff @(posedge core_clk) begin
          operand_select[l][v][c] <= operand_pick[l][v];
        end
      end
    end
  end

  // bit b of operand word w under its select copy
  function automatic logic [31:0] word_select(input logic [3:0] select, input int word);
    for (int b = 0; b < 32; b++) begin
      word_select[b] = select[(32 * word + b) / 24];
    end
  endfunction

  // operands of the value in work
  logic [31:0] column_word;
  logic [31:0] row_word;
  logic [31:0] constant_word;
  logic [31:0] column_coefficient;
  logic [31:0] row_coefficient;
  logic [31:0] constant;
  logic        operand_load;
  logic        operand_clock;

  // words under their selects, or-ed together
  logic [15:0][31:0] column_offer;
  logic [15:0][31:0] row_offer;
  logic [15:0][31:0] constant_offer;

  for (genvar l = 0; l < 4; l++) begin : g_offer_layer
    for (genvar v = 0; v < 3; v++) begin : g_offer_value
      assign column_offer[4*l+v] = layer_hom[l][3*v] & word_select(operand_select[l][v], 0);
      assign row_offer[4*l+v] = layer_hom[l][3*v+1] & word_select(operand_select[l][v], 1);
      assign constant_offer[4*l+v] = layer_hom[l][3*v+2] & word_select(operand_select[l][v], 2);
    end

    assign column_offer[4*l+3] = 32'(signed'(layer_zx[l])) & word_select(operand_select[l][3], 0);
    assign row_offer[4*l+3] = 32'(signed'(layer_zy[l])) & word_select(operand_select[l][3], 1);
    assign constant_offer[4*l+3] = layer_z0[l] & word_select(operand_select[l][3], 2);
  end

  always_comb begin
    column_word = '0;
    row_word = '0;
    constant_word = '0;
    for (int k = 0; k < 16; k++) begin
      column_word = column_word | column_offer[k];
      row_word = row_word | row_offer[k];
      constant_word = constant_word | constant_offer[k];
    end
  end

  assign operand_load = step == 4'd0;

  clock_gate u_operand_gate (
    .clock       (core_clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    column_coefficient <= column_word;
    row_coefficient <= row_word;
    constant <= constant_word;
  end

  // the sign of the constant extends over 14 bits of the origin adder. The
  // lower bits carry more of the adder's prefix logic, so the four copies
  // take three, three, four and four bits from the bottom.
  logic [3:0] constant_sign;

  for (genvar c = 0; c < 4; c++) begin : g_sign
    (* keep *)
    always_ff @(posedge operand_clock) begin
      constant_sign[c] <= constant_word[31];
    end
  end

  // the top bits of tx and ty and the first-step flag each gate 40 bits, so
  // each has a copy per 20 bits
  logic [5:0] tx_bits;
  logic [5:0] ty_bits;
  logic       column_next;
  logic       row_next;
  logic [1:0] column_take;
  logic [1:0] row_take;
  logic [3:0] first_step;

  assign column_next = operand_load ? desc_tx[6] : tx_bits[5];
  assign row_next = operand_load ? desc_ty[6] : ty_bits[5];

  always_ff @(posedge core_clk) begin
    if (operand_load) begin
      tx_bits <= desc_tx[5:0];
      ty_bits <= desc_ty[5:0];
    end else begin
      tx_bits <= tx_bits << 1;
      ty_bits <= ty_bits << 1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_take
    (* keep *)
    always_ff @(posedge core_clk) begin
      column_take[c] <= column_next;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      row_take[c] <= row_next;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_first
    (* keep *)
    always_ff @(posedge core_clk) begin
      first_step[c] <= operand_load;
    end
  end

  // c + 32*(a*tx + b*ty), one bit of tx and ty a step from the top. the sum
  // is kept as a sum and a carry vector, so that a step is two full-adder
  // levels; the two adders after it run freely, a step each
  logic [39:0] partial_sum;
  logic [39:0] partial_carry;
  logic [39:0] held_sum;
  logic [39:0] held_carry;
  logic [39:0] column_term;
  logic [39:0] row_term;
  logic [39:0] level_sum;
  logic [39:0] level_carry;
  logic [38:0] level_majority;
  logic [38:0] step_majority;
  logic [39:0] total;
  logic [45:0] origin;

  assign held_sum = {partial_sum[38:0], 1'b0} & ~{{20{first_step[1]}}, {20{first_step[0]}}};
  assign held_carry = {partial_carry[38:0], 1'b0} & ~{{20{first_step[3]}}, {20{first_step[2]}}};
  assign column_term = 40'(signed'(column_coefficient)) & {{20{column_take[1]}}, {20{column_take[0]}}};
  assign row_term = 40'(signed'(row_coefficient)) & {{20{row_take[1]}}, {20{row_take[0]}}};
  assign level_sum = held_sum ^ held_carry ^ column_term;
  assign level_majority = (held_sum[38:0] & held_carry[38:0]) | (held_sum[38:0] & column_term[38:0]) | (held_carry[38:0] & column_term[38:0]);
  assign level_carry = {level_majority, 1'b0};
  assign step_majority = (level_sum[38:0] & level_carry[38:0]) | (level_sum[38:0] & row_term[38:0]) | (level_carry[38:0] & row_term[38:0]);

  always_ff @(posedge core_clk) begin
    partial_sum <= level_sum ^ level_carry ^ row_term;
    partial_carry <= {step_majority, 1'b0};
    total <= partial_sum + partial_carry;
    origin <= (46'(signed'(total)) <<< 5) + {{4{constant_sign[3]}}, {4{constant_sign[2]}}, {3{constant_sign[1]}}, {3{constant_sign[0]}}, constant};
  end

  // band and layer fields of the slot in work, over two registered stages.
  // an empty slot selects none, which clears its issue set; each select has
  // a copy per field group of at most 26 bits
  logic [1:0][N-1:0]      band_pick;
  logic [3:0]             layer_pick;
  logic [1:0][N-1:0][1:0] band_select;
  logic [3:0][1:0]        layer_select;

  for (genvar t = 0; t < 2; t++) begin : g_band_pass
    for (genvar b = 0; b < N; b++) begin : g_band_slot
      assign band_pick[t][b] = (32'(tile_pass) == t) && (32'(next_slot) == b) && next_enabled;

      for (genvar c = 0; c < 2; c++) begin : g_copy
        (* keep *)
        always_ff @(posedge core_clk) begin
          band_select[t][b][c] <= band_pick[t][b];
        end
      end
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_layer_select
    assign layer_pick[l] = next_enabled && (next_layer == 2'(l));

    for (genvar c = 0; c < 2; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge core_clk) begin
        layer_select[l][c] <= layer_pick[l];
      end
    end
  end

  logic [9:0]  vk_word;
  logic [2:0]  vm_word;
  logic [12:0] vy_word;
  logic [6:0]  vn_word;
  logic [12:0] width_word;
  logic [12:0] height_word;
  logic [7:0]  opacity_word;
  logic        test_word;

  logic [2*N-1:0][9:0]  vk_offer;
  logic [2*N-1:0][2:0]  vm_offer;
  logic [2*N-1:0][12:0] vy_offer;
  logic [2*N-1:0][6:0]  vn_offer;
  logic [3:0][12:0]     width_offer;
  logic [3:0][12:0]     height_offer;
  logic [3:0][7:0]      opacity_offer;
  logic [3:0]           test_offer;

  for (genvar t = 0; t < 2; t++) begin : g_band_offer_pass
    for (genvar b = 0; b < N; b++) begin : g_band_offer_slot
      assign vk_offer[N*t+b] = desc_vk[3*t+b] & {10{band_select[t][b][0]}};
      assign vm_offer[N*t+b] = desc_vm[3*t+b] & {3{band_select[t][b][0]}};
      assign vy_offer[N*t+b] = desc_vy[3*t+b] & {13{band_select[t][b][1]}};
      assign vn_offer[N*t+b] = desc_vn[3*t+b] & {7{band_select[t][b][1]}};
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_layer_offer
    assign width_offer[l] = layer_width[l] & {13{layer_select[l][0]}};
    assign height_offer[l] = layer_height[l] & {13{layer_select[l][0]}};
    assign opacity_offer[l] = layer_opacity[l] & {8{layer_select[l][1]}};
    assign test_offer[l] = layer_test[l] && layer_select[l][1];
  end

  always_comb begin
    vk_word = '0;
    vm_word = '0;
    vy_word = '0;
    vn_word = '0;
    for (int k = 0; k < 2 * N; k++) begin
      vk_word = vk_word | vk_offer[k];
      vm_word = vm_word | vm_offer[k];
      vy_word = vy_word | vy_offer[k];
      vn_word = vn_word | vn_offer[k];
    end
  end

  always_comb begin
    width_word = '0;
    height_word = '0;
    opacity_word = '0;
    for (int l = 0; l < 4; l++) begin
      width_word = width_word | width_offer[l];
      height_word = height_word | height_offer[l];
      opacity_word = opacity_word | opacity_offer[l];
    end
  end

  assign test_word = |test_offer;

  logic [9:0]  slot_vk;
  logic [2:0]  slot_vm;
  logic [12:0] slot_vy;
  logic [6:0]  slot_vn;
  logic [12:0] slot_width;
  logic [12:0] slot_height;
  logic [7:0]  slot_opacity;
  logic        slot_test;

  always_ff @(posedge core_clk) begin
    slot_vk <= vk_word;
    slot_vm <= vm_word;
    slot_vy <= vy_word;
    slot_vn <= vn_word;
    slot_width <= width_word;
    slot_height <= height_word;
    slot_opacity <= opacity_word;
    slot_test <= test_word;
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
  logic [15:0]        slot_column_high;
  logic [13:0]        slot_row_high;

  assign band_vk = signed'(slot_vk);
  assign band_column_end = 11'(band_vk) + signed'({8'd0, slot_vm});
  assign band_vy = signed'(slot_vy);
  assign band_row_end = 14'(band_vy) + signed'({7'd0, slot_vn});
  assign column_low = band_vk[9] ? 16'd0 : {3'd0, band_vk[8:0], 4'd0};
  assign column_high = (16'(signed'({band_column_end, 4'd0})) < signed'({3'd0, slot_width})) ? 16'(signed'({band_column_end, 4'd0})) : {3'd0, slot_width};
  assign row_low = band_vy[12] ? 13'd0 : 13'(band_vy);
  assign row_high = (band_row_end < signed'({1'b0, slot_height})) ? 14'(band_row_end) : {1'b0, slot_height};

  always_ff @(posedge core_clk) begin
    slot_column_high <= column_high;
    slot_row_high <= row_high;
  end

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
        z_stored <= origin[33:0];
        zx_stored <= column_coefficient[15:0];
        zy_stored <= row_coefficient[15:0];
        alpha_stored <= slot_opacity;
        test_stored <= slot_test;
        column_low_stored <= column_low;
        column_high_stored <= slot_column_high;
        row_low_stored <= row_low;
        row_high_stored <= slot_row_high;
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
