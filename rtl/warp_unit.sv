module warp_unit #(
  parameter int LAYERS_PER_PASS = 2,
  parameter int ROWS = 7
) (
  input  logic                                 core_clk,
  input  logic                                 stream_rst_n,
  input  logic                                 scan_en,

  input  logic [LAYERS_PER_PASS-1:0]           setup_slot_en,
  input  logic [LAYERS_PER_PASS-1:0][45:0]     setup_x,
  input  logic [LAYERS_PER_PASS-1:0][45:0]     setup_y,
  input  logic [LAYERS_PER_PASS-1:0][45:0]     setup_w,
  input  logic [LAYERS_PER_PASS-1:0][31:0]     setup_x_column,
  input  logic [LAYERS_PER_PASS-1:0][31:0]     setup_x_row,
  input  logic [LAYERS_PER_PASS-1:0][31:0]     setup_y_column,
  input  logic [LAYERS_PER_PASS-1:0][31:0]     setup_y_row,
  input  logic [LAYERS_PER_PASS-1:0][31:0]     setup_w_column,
  input  logic [LAYERS_PER_PASS-1:0][31:0]     setup_w_row,
  input  logic                                 setup_denominator_valid,
  output logic                                 setup_denominator_take,
  input  logic                                 setup_numerator_valid,
  output logic                                 setup_numerator_take,

  output logic                                 look_valid,
  input  logic                                 look_next,
  output logic [LAYERS_PER_PASS-1:0][20:0]     look_sx,
  output logic [LAYERS_PER_PASS-1:0][20:0]     look_sy,
  output logic [LAYERS_PER_PASS-1:0][16:0]     look_dx,
  output logic [LAYERS_PER_PASS-1:0][16:0]     look_dy,
  output logic [LAYERS_PER_PASS-1:0]           look_row_valid,

  input  logic                                 data_next,
  output logic [LAYERS_PER_PASS-1:0][20:0]     data_sx,
  output logic [LAYERS_PER_PASS-1:0][20:0]     data_sy,
  output logic [LAYERS_PER_PASS-1:0][16:0]     data_dx,
  output logic [LAYERS_PER_PASS-1:0][16:0]     data_dy,
  output logic [LAYERS_PER_PASS-1:0]           data_row_valid
);

  function automatic int index_width(input int count);
    index_width = 1;
    while ((1 << index_width) < count) begin
      index_width++;
    end
  endfunction

  localparam int N = LAYERS_PER_PASS;
  localparam int SLOT_BITS = index_width(N);
  localparam int POINTER_BITS = index_width(ROWS);

  // the numerator side steps when a launch reaches this reciprocal stage, so
  // that its coordinates meet the quotient at the multipliers
  localparam int RECIPROCAL_LATENCY = 10;
  localparam int NUMERATOR_TAP = RECIPROCAL_LATENCY - 2;
  localparam int SCALE_TAP = RECIPROCAL_LATENCY + 2;

  // both generators keep the slot in work at entry 0 and rotate the enabled
  // slots after its right anchor, so their adders see no slot multiplexer
  function automatic logic [SLOT_BITS-1:0] last_slot(input logic [N-1:0] slot_en);
    last_slot = '0;
    for (int s = 1; s < N; s++) begin
      if (slot_en[s]) begin
        last_slot = SLOT_BITS'(s);
      end
    end
  endfunction

  // denominator generator
  logic                       denominator_active;
  logic [SLOT_BITS-1:0]       denominator_last;
  logic [N-1:0][45:0]         denominator_left;
  logic [N-1:0][31:0]         denominator_column;
  logic [N-1:0][31:0]         denominator_row_step;
  logic [4:0]                 denominator_row;
  logic [SLOT_BITS-1:0]       denominator_slot;
  logic                       denominator_side;
  logic                       denominator_row_end;
  logic                       denominator_pass_end;
  logic                       denominator_row_start;
  logic                       denominator_rotate;
  logic                       launch;
  logic                       denominator_load;
  logic [POINTER_BITS:0]      rows_reserved;
  logic                       row_free;
  logic [45:0]                launch_sum;

  assign denominator_row_start = (denominator_slot == '0) && !denominator_side;
  assign row_free = rows_reserved != (POINTER_BITS + 1)'(ROWS);
  assign launch = denominator_active && (!denominator_row_start || row_free);
  assign denominator_row_end = denominator_side && (denominator_slot == denominator_last);
  assign denominator_pass_end = denominator_row_end && (denominator_row == 5'd31);
  assign denominator_load = setup_denominator_valid && (!denominator_active || (launch && denominator_pass_end));
  assign denominator_rotate = launch && denominator_side;
  assign setup_denominator_take = denominator_load;

  // every anchor leaves through the adder: the left anchor steps the stored
  // left edge to its row (nothing on row 0), the right anchor adds 32 columns
  function automatic logic [45:0] anchor_offset(input logic right, input logic first_row, input logic [31:0] column, input logic [31:0] row_step);
    if (right) begin
      anchor_offset = 46'(signed'({column, 5'd0}));
    end else if (first_row) begin
      anchor_offset = 46'd0;
    end else begin
      anchor_offset = 46'(signed'(row_step));
    end
  endfunction

  assign launch_sum = denominator_left[0] + anchor_offset(denominator_side, denominator_row == 5'd0, denominator_column[0], denominator_row_step[0]);

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      denominator_active <= 1'b0;
      denominator_row <= '0;
      denominator_slot <= '0;
      denominator_side <= 1'b0;
    end else if (denominator_load) begin
      denominator_active <= 1'b1;
      denominator_row <= '0;
      denominator_slot <= '0;
      denominator_side <= 1'b0;
    end else if (launch) begin
      denominator_active <= !denominator_pass_end;
      denominator_side <= !denominator_side;
      if (denominator_row_end) begin
        denominator_slot <= '0;
        denominator_row <= denominator_row + 5'd1;
      end else if (denominator_side) begin
        denominator_slot <= denominator_slot + SLOT_BITS'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (denominator_load) begin
      denominator_last <= last_slot(setup_slot_en);
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_denominator
    always_ff @(posedge core_clk) begin
      if (denominator_load) begin
        denominator_left[s] <= setup_w[s];
        denominator_column[s] <= setup_w_column[s];
        denominator_row_step[s] <= setup_w_row[s];
      end else if ((s == 0) && launch && !denominator_side) begin
        denominator_left[s] <= launch_sum;
      end else if (denominator_rotate && (32'(denominator_last) == s)) begin
        denominator_left[s] <= denominator_left[0];
        denominator_column[s] <= denominator_column[0];
        denominator_row_step[s] <= denominator_row_step[0];
      end else if (denominator_rotate && (s < N - 1) && (32'(denominator_last) > s)) begin
        denominator_left[s] <= denominator_left[(s + 1) % N];
        denominator_column[s] <= denominator_column[(s + 1) % N];
        denominator_row_step[s] <= denominator_row_step[(s + 1) % N];
      end
    end
  end

  // row credits
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      rows_reserved <= '0;
    end else begin
      rows_reserved <= rows_reserved + (POINTER_BITS + 1)'(launch && denominator_row_start) - (POINTER_BITS + 1)'(data_next);
    end
  end

  // launch register and reciprocal
  logic [45:0]        w_value;
  logic               in_range;
  logic [SCALE_TAP:0] anchor_live;
  logic [SCALE_TAP:1] anchor_in_range;
  logic [18:0]        quotient;

  always_ff @(posedge core_clk) begin
    w_value <= launch_sum;
  end

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      anchor_live <= '0;
    end else begin
      anchor_live <= {anchor_live[SCALE_TAP-1:0], launch};
    end
  end

  assign in_range = (w_value[45:17] == 29'd0) && (w_value[16:15] != 2'b00);

  always_ff @(posedge core_clk) begin
    anchor_in_range <= {anchor_in_range[SCALE_TAP-1:1], in_range};
  end

  reciprocal u_reciprocal (
    .core_clk (core_clk),
    .divisor  (w_value[16:0]),
    .quotient (quotient)
  );

  // numerator generator
  logic                       numerator_active;
  logic [N-1:0]               numerator_slot_en;
  logic [SLOT_BITS-1:0]       numerator_last;
  logic [N-1:0][45:0]         numerator_x_left;
  logic [N-1:0][45:0]         numerator_y_left;
  logic [N-1:0][31:0]         numerator_x_column;
  logic [N-1:0][31:0]         numerator_x_row_step;
  logic [N-1:0][31:0]         numerator_y_column;
  logic [N-1:0][31:0]         numerator_y_row_step;
  logic [4:0]                 numerator_row;
  logic [SLOT_BITS-1:0]       numerator_slot;
  logic                       numerator_side;
  logic                       numerator_row_end;
  logic                       numerator_pass_end;
  logic                       numerator_step;
  logic                       numerator_load;
  logic                       numerator_rotate;
  logic [45:0]                x_sum;
  logic [45:0]                y_sum;

  assign numerator_step = anchor_live[NUMERATOR_TAP];
  assign numerator_row_end = numerator_side && (numerator_slot == numerator_last);
  assign numerator_pass_end = numerator_row_end && (numerator_row == 5'd31);
  assign numerator_load = setup_numerator_valid && (!numerator_active || (numerator_step && numerator_pass_end));
  assign numerator_rotate = numerator_step && numerator_side;
  assign setup_numerator_take = numerator_load;

  assign x_sum = numerator_x_left[0] + anchor_offset(numerator_side, numerator_row == 5'd0, numerator_x_column[0], numerator_x_row_step[0]);
  assign y_sum = numerator_y_left[0] + anchor_offset(numerator_side, numerator_row == 5'd0, numerator_y_column[0], numerator_y_row_step[0]);

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      numerator_active <= 1'b0;
      numerator_row <= '0;
      numerator_slot <= '0;
      numerator_side <= 1'b0;
    end else if (numerator_load) begin
      numerator_active <= 1'b1;
      numerator_row <= '0;
      numerator_slot <= '0;
      numerator_side <= 1'b0;
    end else if (numerator_step) begin
      numerator_active <= !numerator_pass_end;
      numerator_side <= !numerator_side;
      if (numerator_row_end) begin
        numerator_slot <= '0;
        numerator_row <= numerator_row + 5'd1;
      end else if (numerator_side) begin
        numerator_slot <= numerator_slot + SLOT_BITS'(1);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (numerator_load) begin
      numerator_slot_en <= setup_slot_en;
      numerator_last <= last_slot(setup_slot_en);
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_numerator
    always_ff @(posedge core_clk) begin
      if (numerator_load) begin
        numerator_x_left[s] <= setup_x[s];
        numerator_y_left[s] <= setup_y[s];
        numerator_x_column[s] <= setup_x_column[s];
        numerator_x_row_step[s] <= setup_x_row[s];
        numerator_y_column[s] <= setup_y_column[s];
        numerator_y_row_step[s] <= setup_y_row[s];
      end else if ((s == 0) && numerator_step && !numerator_side) begin
        numerator_x_left[s] <= x_sum;
        numerator_y_left[s] <= y_sum;
      end else if (numerator_rotate && (32'(numerator_last) == s)) begin
        numerator_x_left[s] <= numerator_x_left[0];
        numerator_y_left[s] <= numerator_y_left[0];
        numerator_x_column[s] <= numerator_x_column[0];
        numerator_x_row_step[s] <= numerator_x_row_step[0];
        numerator_y_column[s] <= numerator_y_column[0];
        numerator_y_row_step[s] <= numerator_y_row_step[0];
      end else if (numerator_rotate && (s < N - 1) && (32'(numerator_last) > s)) begin
        numerator_x_left[s] <= numerator_x_left[(s + 1) % N];
        numerator_y_left[s] <= numerator_y_left[(s + 1) % N];
        numerator_x_column[s] <= numerator_x_column[(s + 1) % N];
        numerator_x_row_step[s] <= numerator_x_row_step[(s + 1) % N];
        numerator_y_column[s] <= numerator_y_column[(s + 1) % N];
        numerator_y_row_step[s] <= numerator_y_row_step[(s + 1) % N];
      end
    end
  end

  // anchor tags: slot, right side, last slot of the row
  logic [45:0]                x_value;
  logic [45:0]                y_value;
  logic [3:1][SLOT_BITS-1:0]  tag_slot;
  logic [4:1]                 tag_right;
  logic [4:1]                 tag_row_end;
  logic [3:1][N-1:0]          tag_slot_en;

  always_ff @(posedge core_clk) begin
    x_value <= x_sum;
    y_value <= y_sum;
    tag_slot[1] <= numerator_slot;
    tag_right[1] <= numerator_side;
    tag_row_end[1] <= numerator_row_end;
    tag_slot_en[1] <= numerator_slot_en;
    tag_slot[3:2] <= tag_slot[2:1];
    tag_right[4:2] <= tag_right[3:1];
    tag_row_end[4:2] <= tag_row_end[3:1];
    tag_slot_en[3:2] <= tag_slot_en[2:1];
  end

  // coordinate clamp and scaling
  function automatic logic [29:0] clamp_coordinate(input logic [45:0] value);
    if (!value[45] && (value[44:29] != 16'd0)) begin
      clamp_coordinate = 30'h1fffffff;
    end else if (value[45] && (value[44:29] != 16'hffff)) begin
      clamp_coordinate = 30'h20000000;
    end else begin
      clamp_coordinate = value[29:0];
    end
  endfunction

  logic [20:0] sx;
  logic [20:0] sy;

  anchor_scale u_scale_x (
    .core_clk   (core_clk),
    .coordinate (clamp_coordinate(x_value)),
    .reciprocal (quotient),
    .scaled     (sx)
  );

  anchor_scale u_scale_y (
    .core_clk   (core_clk),
    .coordinate (clamp_coordinate(y_value)),
    .reciprocal (quotient),
    .scaled     (sy)
  );

  // row pairing
  logic        pair_live;
  logic        pair_in_range;
  logic [20:0] left_sx;
  logic [20:0] left_sy;
  logic        left_in_range;
  logic [16:0] step_x;
  logic [16:0] step_y;
  logic [76:0] record;
  logic [76:0] write_data;

  assign pair_live = anchor_live[SCALE_TAP];
  assign pair_in_range = anchor_in_range[SCALE_TAP];

  logic left_load;
  logic left_clock;

  assign left_load = pair_live && !tag_right[4];

  clock_gate u_left_gate (
    .clock       (core_clk),
    .enable      (left_load),
    .test_enable (scan_en),
    .gated_clock (left_clock)
  );

  always_ff @(posedge left_clock) begin
    left_sx <= sx;
    left_sy <= sy;
    left_in_range <= pair_in_range;
  end

  assign step_x = 17'((22'(signed'(sx)) - 22'(signed'(left_sx))) >>> 5);
  assign step_y = 17'((22'(signed'(sy)) - 22'(signed'(left_sy))) >>> 5);
  assign record = {left_sx, left_sy, step_x, step_y, left_in_range && pair_in_range};

  // the left anchor of slot 0 clears the empty slots of the row, so the bus
  // carries zero on every left anchor
  assign write_data = tag_right[4] ? record : 77'd0;

  // row buffer
  logic [POINTER_BITS-1:0]      write_index;
  logic [POINTER_BITS-1:0]      look_index;
  logic [POINTER_BITS-1:0]      data_index;
  logic [POINTER_BITS:0]        rows_ready;
  logic                         row_complete;
  logic [N-1:0]                 slot_write;
  logic [ROWS-1:0]              entry_write;

  assign row_complete = pair_live && tag_row_end[4];

  function automatic logic [POINTER_BITS-1:0] wrap_next(input logic [POINTER_BITS-1:0] index);
    wrap_next = (32'(index) == ROWS - 1) ? '0 : index + POINTER_BITS'(1);
  endfunction

  // write selects, a stage ahead
  always_ff @(posedge core_clk) begin
    for (int s = 0; s < N; s++) begin
      slot_write[s] <= anchor_live[SCALE_TAP-1] && ((tag_right[3] && (32'(tag_slot[3]) == s)) || (!tag_right[3] && (tag_slot[3] == '0) && !tag_slot_en[3][s]));
    end
    for (int e = 0; e < ROWS; e++) begin
      entry_write[e] <= 32'(row_complete ? wrap_next(write_index) : write_index) == e;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      write_index <= '0;
      look_index <= '0;
      data_index <= '0;
      rows_ready <= '0;
    end else begin
      if (row_complete) begin
        write_index <= wrap_next(write_index);
      end
      if (look_next) begin
        look_index <= wrap_next(look_index);
      end
      if (data_next) begin
        data_index <= wrap_next(data_index);
      end
      rows_ready <= rows_ready + (POINTER_BITS + 1)'(row_complete) - (POINTER_BITS + 1)'(look_next);
    end
  end

  assign look_valid = rows_ready != '0;

  for (genvar s = 0; s < N; s++) begin : g_slot
    logic [ROWS-1:0][76:0] entry;
    logic [76:0]           look_record;
    logic [76:0]           data_record;

    for (genvar e = 0; e < ROWS; e++) begin : g_entry
      logic        entry_enable;
      logic        entry_clock;
      logic [76:0] stored;

      assign entry_enable = slot_write[s] && entry_write[e];

      clock_gate u_entry_gate (
        .clock       (core_clk),
        .enable      (entry_enable),
        .test_enable (scan_en),
        .gated_clock (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        stored <= write_data;
      end

      assign entry[e] = stored;
    end

    assign look_record = entry[look_index];
    assign data_record = entry[data_index];
    assign look_sx[s] = look_record[76:56];
    assign look_sy[s] = look_record[55:35];
    assign look_dx[s] = look_record[34:18];
    assign look_dy[s] = look_record[17:1];
    assign look_row_valid[s] = look_record[0];
    assign data_sx[s] = data_record[76:56];
    assign data_sy[s] = data_record[55:35];
    assign data_dx[s] = data_record[34:18];
    assign data_dy[s] = data_record[17:1];
    assign data_row_valid[s] = data_record[0];
  end

endmodule
