module warp_unit #(
  parameter int LAYERS_PER_PASS = 2,
  parameter int ROWS = 7
) (
  input  logic                                 core_clk,
  // stream reset copies: 0 for the denominator side, 1 for the numerator
  // side and the row buffer, then the look and the data selects of each slot
  input  logic [2*LAYERS_PER_PASS+1:0]         stream_rst_n,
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
  output logic [LAYERS_PER_PASS-1:0][7:0]      look_sx,
  output logic [LAYERS_PER_PASS-1:0][7:0]      look_sy,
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
  logic [N-1:0][109:0]        denominator_bank;
  logic [45:0]                denominator_left;
  logic [31:0]                denominator_column;
  logic [31:0]                denominator_row_step;
  logic [4:0]                 denominator_row;
  logic [SLOT_BITS-1:0]       denominator_slot;
  logic                       denominator_side;
  logic                       denominator_row_end;
  logic                       denominator_pass_end;
  logic                       denominator_row_start;
  logic                       launch;
  logic                       denominator_load;
  logic                       denominator_refill;
  logic [POINTER_BITS:0]      rows_reserved;
  logic                       data_done;
  logic                       row_free;
  logic [45:0]                launch_sum;

  assign denominator_row_start = (denominator_slot == '0) && !denominator_side;
  assign row_free = rows_reserved != (POINTER_BITS + 1)'(ROWS);
  assign launch = denominator_active && (!denominator_row_start || row_free);
  assign denominator_row_end = denominator_side && (denominator_slot == denominator_last);
  assign denominator_pass_end = denominator_row_end && (denominator_row == 5'd31);
  assign denominator_refill = !denominator_active || (launch && denominator_pass_end);
  assign denominator_load = setup_denominator_valid && denominator_refill;
  assign setup_denominator_take = denominator_load;

  // every anchor leaves through the adder: the left anchor steps the stored
  // left edge to its row (nothing on row 0), the right anchor adds 32 columns.
  // the two offset selects are registers with a copy per 16 bits
  function automatic logic [45:0] anchor_offset(input logic [2:0] right, input logic [2:0] stepping, input logic [31:0] column, input logic [31:0] row_step);
    logic [45:0] column_offset;
    logic [45:0] row_offset;
    column_offset = 46'(signed'({column, 5'd0}));
    row_offset = 46'(signed'(row_step));
    for (int b = 0; b < 46; b++) begin
      anchor_offset[b] = (column_offset[b] && right[b / 16]) || (row_offset[b] && stepping[b / 16]);
    end
  endfunction

  logic [4:0] denominator_row_next;
  logic       denominator_right_next;
  logic       denominator_stepping_next;
  logic [2:0] denominator_right;
  logic [2:0] denominator_stepping;

  assign denominator_row_next = denominator_load ? 5'd0 : (launch && denominator_row_end) ? denominator_row + 5'd1 : denominator_row;
  assign denominator_right_next = !denominator_load && (launch ? !denominator_side : denominator_side);
  assign denominator_stepping_next = !denominator_right_next && (denominator_row_next != 5'd0);

  // keep on a block stops synthesis from merging its registers with their
  // equal copies, so the generators' own blocks carry it as well
  for (genvar c = 0; c < 3; c++) begin : g_denominator_select
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!stream_rst_n[0]) begin
        denominator_right[c] <= 1'b0;
        denominator_stepping[c] <= 1'b0;
      end else begin
        denominator_right[c] <= denominator_right_next;
        denominator_stepping[c] <= denominator_stepping_next;
      end
    end
  end

  assign launch_sum = denominator_left + anchor_offset(denominator_right, denominator_stepping, denominator_column, denominator_row_step);

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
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

  // the coordinate registers of each slot form a bank, {left edge, column
  // step, row step}, that refills whenever the generator is idle or ends a
  // pass, since an idle generator reads none of it. its selects are
  // registers set a cycle ahead from the generator's next state, a set per
  // 28 bits, so that no register drives more than 28 multiplexer inputs
  localparam int BANK_GROUP = 28;
  localparam int DENOMINATOR_GROUPS = (110 + BANK_GROUP - 1) / BANK_GROUP;

  logic                       denominator_active_next;
  logic [SLOT_BITS-1:0]       denominator_slot_next;
  logic [SLOT_BITS-1:0]       denominator_last_next;
  logic [POINTER_BITS:0]      rows_reserved_next;
  logic                       denominator_refill_next;
  logic                       denominator_launch_next;
  logic                       denominator_accumulate_next;
  logic [109:0]               denominator_accumulated;

  assign denominator_active_next = denominator_load || (launch ? !denominator_pass_end : denominator_active);
  assign denominator_slot_next = (denominator_load || (launch && denominator_row_end)) ? '0 : (launch && denominator_side) ? denominator_slot + SLOT_BITS'(1) : denominator_slot;
  assign denominator_last_next = denominator_load ? last_slot(setup_slot_en) : denominator_last;
  assign rows_reserved_next = rows_reserved + (POINTER_BITS + 1)'(launch && denominator_row_start) - (POINTER_BITS + 1)'(data_done);
  assign denominator_refill_next = !denominator_active_next || (denominator_right_next && (denominator_slot_next == denominator_last_next) && (denominator_row_next == 5'd31));
  assign denominator_launch_next = denominator_active_next && (!((denominator_slot_next == '0) && !denominator_right_next) || (rows_reserved_next != (POINTER_BITS + 1)'(ROWS)));
  assign denominator_accumulate_next = !denominator_refill_next && denominator_launch_next && !denominator_right_next;
  assign denominator_accumulated = {launch_sum, denominator_bank[0][63:0]};

  // slot 0's fields feed the adder
  assign denominator_left = denominator_bank[0][109:64];
  assign denominator_column = denominator_bank[0][63:32];
  assign denominator_row_step = denominator_bank[0][31:0];

  for (genvar s = 0; s < N; s++) begin : g_denominator
    logic [109:0] setup_word;

    assign setup_word = {setup_w[s], setup_w_column[s], setup_w_row[s]};

    for (genvar g = 0; g < DENOMINATOR_GROUPS; g++) begin : g_group
      localparam int LOW = BANK_GROUP * g;
      localparam int SIZE = (g == DENOMINATOR_GROUPS - 1) ? 110 - LOW : BANK_GROUP;

      logic refill;
      logic accumulate;
      logic take_first;
      logic take_next;
      logic hold;

      (* keep *)
      always_ff @(posedge core_clk) begin
        if (!stream_rst_n[0]) begin
          refill <= 1'b1;
          accumulate <= 1'b0;
          take_first <= 1'b0;
          take_next <= 1'b0;
          hold <= 1'b0;
        end else begin
          refill <= denominator_refill_next;
          accumulate <= (s == 0) && denominator_accumulate_next;
          take_first <= (s != 0) && !denominator_refill_next && denominator_launch_next && denominator_right_next && (32'(denominator_last_next) == s);
          take_next <= (s < N - 1) && !denominator_refill_next && denominator_launch_next && denominator_right_next && (32'(denominator_last_next) > s);
          hold <= !denominator_refill_next && !((s == 0) && denominator_accumulate_next) && !((s != 0) && denominator_launch_next && denominator_right_next && (32'(denominator_last_next) == s)) && !((s < N - 1) && denominator_launch_next && denominator_right_next && (32'(denominator_last_next) > s));
        end
      end

      // one select of five is high, so each is a plain and term
      always_ff @(posedge core_clk) begin
        denominator_bank[s][LOW+:SIZE] <= (setup_word[LOW+:SIZE] & {SIZE{refill}}) | (denominator_accumulated[LOW+:SIZE] & {SIZE{accumulate}}) | (denominator_bank[0][LOW+:SIZE] & {SIZE{take_first}}) | (denominator_bank[(s+1)%N][LOW+:SIZE] & {SIZE{take_next}}) | (denominator_bank[s][LOW+:SIZE] & {SIZE{hold}});
      end
    end
  end

  // row credits. a row that the issue loop finished returns its credit a
  // cycle later, so that the launch selects see registers only
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      data_done <= 1'b0;
      rows_reserved <= '0;
    end else begin
      data_done <= data_next;
      rows_reserved <= rows_reserved_next;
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

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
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
  logic [N-1:0][219:0]        numerator_bank;
  logic [45:0]                numerator_x_left;
  logic [45:0]                numerator_y_left;
  logic [31:0]                numerator_x_column;
  logic [31:0]                numerator_x_row_step;
  logic [31:0]                numerator_y_column;
  logic [31:0]                numerator_y_row_step;
  logic [4:0]                 numerator_row;
  logic [SLOT_BITS-1:0]       numerator_slot;
  logic                       numerator_side;
  logic                       numerator_row_end;
  logic                       numerator_pass_end;
  logic                       numerator_step;
  logic                       numerator_load;
  logic                       numerator_refill;
  logic [45:0]                x_sum;
  logic [45:0]                y_sum;

  assign numerator_step = anchor_live[NUMERATOR_TAP];
  assign numerator_row_end = numerator_side && (numerator_slot == numerator_last);
  assign numerator_pass_end = numerator_row_end && (numerator_row == 5'd31);
  assign numerator_refill = !numerator_active || (numerator_step && numerator_pass_end);
  assign numerator_load = setup_numerator_valid && numerator_refill;
  assign setup_numerator_take = numerator_load;

  logic [4:0]      numerator_row_next;
  logic            numerator_select_step;
  logic [1:0][2:0] numerator_right;
  logic [1:0][2:0] numerator_stepping;

  // the offset selects step on their own copy of the launch tap and turn on
  // their own state, which keeps them off the generator's registers
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[1]) begin
      numerator_select_step <= 1'b0;
    end else begin
      numerator_select_step <= anchor_live[NUMERATOR_TAP-1];
    end
  end

  assign numerator_row_next = numerator_load ? 5'd0 : (numerator_select_step && numerator_row_end) ? numerator_row + 5'd1 : numerator_row;

  // three copies for each of x and y
  for (genvar v = 0; v < 2; v++) begin : g_numerator_select
    for (genvar c = 0; c < 3; c++) begin : g_copy
      logic right_next;

      assign right_next = !numerator_load && (numerator_select_step ? !numerator_right[v][c] : numerator_right[v][c]);

      (* keep *)
      always_ff @(posedge core_clk) begin
        if (!stream_rst_n[1]) begin
          numerator_right[v][c] <= 1'b0;
          numerator_stepping[v][c] <= 1'b0;
        end else begin
          numerator_right[v][c] <= right_next;
          numerator_stepping[v][c] <= !right_next && (numerator_row_next != 5'd0);
        end
      end
    end
  end

  assign x_sum = numerator_x_left + anchor_offset(numerator_right[0], numerator_stepping[0], numerator_x_column, numerator_x_row_step);
  assign y_sum = numerator_y_left + anchor_offset(numerator_right[1], numerator_stepping[1], numerator_y_column, numerator_y_row_step);

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[1]) begin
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

  // the numerator bank is {x left edge, x column step, x row step, y left
  // edge, y column step, y row step}, with selects as the denominator's
  localparam int NUMERATOR_GROUPS = (220 + BANK_GROUP - 1) / BANK_GROUP;

  logic                       numerator_active_next;
  logic                       numerator_side_next;
  logic [SLOT_BITS-1:0]       numerator_slot_next;
  logic [SLOT_BITS-1:0]       numerator_last_next;
  logic                       numerator_step_next;
  logic                       numerator_refill_next;
  logic                       numerator_accumulate_next;
  logic [219:0]               numerator_accumulated;

  assign numerator_step_next = anchor_live[NUMERATOR_TAP-1];
  assign numerator_active_next = numerator_load || (numerator_step ? !numerator_pass_end : numerator_active);
  assign numerator_side_next = !numerator_load && (numerator_step ? !numerator_side : numerator_side);
  assign numerator_slot_next = (numerator_load || (numerator_step && numerator_row_end)) ? '0 : (numerator_step && numerator_side) ? numerator_slot + SLOT_BITS'(1) : numerator_slot;
  assign numerator_last_next = numerator_load ? last_slot(setup_slot_en) : numerator_last;
  assign numerator_refill_next = !numerator_active_next || (numerator_step_next && numerator_side_next && (numerator_slot_next == numerator_last_next) && (numerator_row_next == 5'd31));
  assign numerator_accumulate_next = !numerator_refill_next && numerator_step_next && !numerator_side_next;
  assign numerator_accumulated = {x_sum, numerator_bank[0][173:110], y_sum, numerator_bank[0][63:0]};

  // slot 0's fields feed the adders
  assign numerator_x_left = numerator_bank[0][219:174];
  assign numerator_x_column = numerator_bank[0][173:142];
  assign numerator_x_row_step = numerator_bank[0][141:110];
  assign numerator_y_left = numerator_bank[0][109:64];
  assign numerator_y_column = numerator_bank[0][63:32];
  assign numerator_y_row_step = numerator_bank[0][31:0];

  for (genvar s = 0; s < N; s++) begin : g_numerator
    logic [219:0] setup_word;

    assign setup_word = {setup_x[s], setup_x_column[s], setup_x_row[s], setup_y[s], setup_y_column[s], setup_y_row[s]};

    for (genvar g = 0; g < NUMERATOR_GROUPS; g++) begin : g_group
      localparam int LOW = BANK_GROUP * g;
      localparam int SIZE = (g == NUMERATOR_GROUPS - 1) ? 220 - LOW : BANK_GROUP;

      logic refill;
      logic accumulate;
      logic take_first;
      logic take_next;
      logic hold;

      (* keep *)
      always_ff @(posedge core_clk) begin
        if (!stream_rst_n[1]) begin
          refill <= 1'b1;
          accumulate <= 1'b0;
          take_first <= 1'b0;
          take_next <= 1'b0;
          hold <= 1'b0;
        end else begin
          refill <= numerator_refill_next;
          accumulate <= (s == 0) && numerator_accumulate_next;
          take_first <= (s != 0) && !numerator_refill_next && numerator_step_next && numerator_side_next && (32'(numerator_last_next) == s);
          take_next <= (s < N - 1) && !numerator_refill_next && numerator_step_next && numerator_side_next && (32'(numerator_last_next) > s);
          hold <= !numerator_refill_next && !((s == 0) && numerator_accumulate_next) && !((s != 0) && numerator_step_next && numerator_side_next && (32'(numerator_last_next) == s)) && !((s < N - 1) && numerator_step_next && numerator_side_next && (32'(numerator_last_next) > s));
        end
      end

      always_ff @(posedge core_clk) begin
        numerator_bank[s][LOW+:SIZE] <= (setup_word[LOW+:SIZE] & {SIZE{refill}}) | (numerator_accumulated[LOW+:SIZE] & {SIZE{accumulate}}) | (numerator_bank[0][LOW+:SIZE] & {SIZE{take_first}}) | (numerator_bank[(s+1)%N][LOW+:SIZE] & {SIZE{take_next}}) | (numerator_bank[s][LOW+:SIZE] & {SIZE{hold}});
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
  // carries zero on every left anchor. the side has a copy per 26 bits
  logic [2:0] write_right;

  for (genvar c = 0; c < 3; c++) begin : g_write_right
    (* keep *)
    always_ff @(posedge core_clk) begin
      write_right[c] <= tag_right[3];
    end
  end

  for (genvar b = 0; b < 77; b++) begin : g_write_data
    assign write_data[b] = record[b] && write_right[b / 26];
  end

  // row buffer
  logic [POINTER_BITS-1:0]      write_index;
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

  // look_next comes late from the issue loop, so it only picks between the
  // two counts
  logic [POINTER_BITS:0] rows_kept;
  logic [POINTER_BITS:0] rows_looked;

  assign rows_kept = rows_ready + (POINTER_BITS + 1)'(row_complete);
  assign rows_looked = rows_kept - (POINTER_BITS + 1)'(1);

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[1]) begin
      write_index <= '0;
      rows_ready <= '0;
    end else begin
      if (row_complete) begin
        write_index <= wrap_next(write_index);
      end
      rows_ready <= look_next ? rows_looked : rows_kept;
    end
  end

  assign look_valid = rows_ready != '0;

  // read selects: one-hot rings that turn on look_next and data_next, with a
  // copy per 26 bits of each slot's record, so that no select drives more
  // than 26 multiplexer inputs
  localparam int LOOK_BITS = 51;
  localparam int LOOK_COPIES = 2;
  localparam int DATA_COPIES = 3;

  logic look_turn;
  logic data_turn;
  logic look_clock;
  logic data_clock;

  assign look_turn = look_next || !stream_rst_n[2];
  assign data_turn = data_next || !stream_rst_n[3];

  clock_gate u_look_gate (
    .clock       (core_clk),
    .enable      (look_turn),
    .test_enable (scan_en),
    .gated_clock (look_clock)
  );

  clock_gate u_data_gate (
    .clock       (core_clk),
    .enable      (data_turn),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  for (genvar s = 0; s < N; s++) begin : g_slot
    logic [ROWS-1:0][76:0]          entry;
    logic [ROWS-1:0][LOOK_BITS-1:0] look_field;
    logic [LOOK_COPIES-1:0][ROWS-1:0] look_select;
    logic [DATA_COPIES-1:0][ROWS-1:0] data_select;
    logic [LOOK_BITS-1:0]           look_record;
    logic [76:0]                    data_record;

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

      // the look port takes the fraction bytes of sx and sy, the steps and the flag
      assign look_field[e] = {stored[63:56], stored[42:35], stored[34:0]};
    end

    for (genvar c = 0; c < LOOK_COPIES; c++) begin : g_look_copy
      (* keep *)
      always_ff @(posedge look_clock) begin
        if (!stream_rst_n[2 + 2*s]) begin
          look_select[c] <= ROWS'(1);
        end else begin
          look_select[c] <= {look_select[c][ROWS-2:0], look_select[c][ROWS-1]};
        end
      end
    end

    for (genvar c = 0; c < DATA_COPIES; c++) begin : g_data_copy
      (* keep *)
      always_ff @(posedge data_clock) begin
        if (!stream_rst_n[3 + 2*s]) begin
          data_select[c] <= ROWS'(1);
        end else begin
          data_select[c] <= {data_select[c][ROWS-2:0], data_select[c][ROWS-1]};
        end
      end
    end

    for (genvar b = 0; b < LOOK_BITS; b++) begin : g_look_bit
      logic [ROWS-1:0] column;

      for (genvar e = 0; e < ROWS; e++) begin : g_entry_bit
        assign column[e] = look_field[e][b];
      end

      assign look_record[b] = |(column & look_select[b/26]);
    end

    for (genvar b = 0; b < 77; b++) begin : g_data_bit
      logic [ROWS-1:0] column;

      for (genvar e = 0; e < ROWS; e++) begin : g_entry_bit
        assign column[e] = entry[e][b];
      end

      assign data_record[b] = |(column & data_select[b/26]);
    end

    assign look_sx[s] = look_record[50:43];
    assign look_sy[s] = look_record[42:35];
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
