module compositor_tile #(
  parameter int LAYERS_PER_PASS = 2
) (
  input  logic                                     core_clk,
  input  logic                                     core_rst_n,
  input  logic [2:0]                               lane_id,
  input  logic                                     feed_valid,
  input  logic                                     feed_lane_en,
  input  logic                                     feed_first_pass,
  input  logic [LAYERS_PER_PASS-1:0]               feed_slot_en,
  input  logic [LAYERS_PER_PASS-1:0][23:0]         feed_x0,
  input  logic [LAYERS_PER_PASS-1:0][21:0]         feed_dx,
  input  logic [LAYERS_PER_PASS-1:0][23:0]         feed_y0,
  input  logic [LAYERS_PER_PASS-1:0][21:0]         feed_dy,
  input  logic [LAYERS_PER_PASS-1:0][33:0]         feed_z0,
  input  logic [LAYERS_PER_PASS-1:0][15:0]         feed_dz,
  input  logic [LAYERS_PER_PASS-1:0][15:0]         feed_base,
  input  logic [LAYERS_PER_PASS-1:0][7:0]          feed_alpha,
  input  logic [LAYERS_PER_PASS-1:0]               feed_test,
  input  logic [LAYERS_PER_PASS-1:0][1:0][4:0][31:0] feed_texel,
  input  logic [55:0]                              feed_comp,
  output logic                                     result_valid,
  output logic                                     result_we,
  output logic [55:0]                              result_comp,
  input  logic                                     scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                               scan_out
);

  localparam int N = LAYERS_PER_PASS;
  localparam int ITEMS = N + 1;
  localparam int LATENCY = 12;
  localparam logic [55:0] CLEAR = {16'hffff, 40'd0};

  // a third over step takes two more stages, so with three slots the footprint
  // joins the coordinate stage and the order is settled beside the filter
  localparam bit EARLY_ORDER = N > 2;
  localparam int DEPTH_RANK = EARLY_ORDER ? 2 : 5;
  localparam int COLOUR_RANK = EARLY_ORDER ? 4 : 5;
  localparam int SORTED_RANK = EARLY_ORDER ? 5 : 6;

  if (N < 2 || N > 3) begin : g_unsupported
    $error("compositor_tile supports LAYERS_PER_PASS of 2 or 3");
  end

  logic                         feed_clock;
  logic [2:0]                   first_pass_q;
  logic [55:0]                  comp_q;
  logic [LATENCY-1:0]           valid_q;
  logic [LATENCY-1:0]           write_q;
  logic [55:0]                  composite;
  logic [N-1:0][3:0][15:0]      product;
  logic [39:0]                  composite_colour;
  logic [ITEMS-1:0][39:0]       colour;
  logic [ITEMS-1:0][15:0]       depth;
  logic [ITEMS-1:0]             tested;
  logic [ITEMS-1:0][ITEMS-1:0]  swap;
  logic [ITEMS-1:0][ITEMS-1:0]  order_swap;
  logic [15:0]                  nearest;
  logic [ITEMS-1:0][ITEMS-1:0]  pick;
  logic [ITEMS-1:0][ITEMS-1:0]  select;
  logic [15:0]                  select_nearest;
  logic [ITEMS-1:0][39:0]       reordered;
  logic [ITEMS-1:0][39:0]       sorted;
  logic [15:0]                  sorted_nearest;
  logic [N:0][39:0]             blended;

  assign scan_out = '0;

  // input registers, loaded only with an issue
  clock_gate u_feed_gate (
    .clock       (core_clk),
    .enable      (feed_valid),
    .test_enable (scan_en),
    .gated_clock (feed_clock)
  );

  always_ff @(posedge feed_clock) begin
    comp_q <= feed_comp;
  end

  // the clear select has a copy per 20 bits of the composite
  for (genvar c = 0; c < 3; c++) begin : g_first_pass_copy
    (* keep *)
    always_ff @(posedge feed_clock) begin
      first_pass_q[c] <= feed_first_pass;
    end
  end

  // valid and write enable
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid_q <= '0;
      write_q <= '0;
    end else begin
      valid_q <= {valid_q[LATENCY-2:0], feed_valid};
      write_q <= {write_q[LATENCY-2:0], feed_valid & feed_lane_en};
    end
  end

  assign result_valid = valid_q[LATENCY-1];
  assign result_we = write_q[LATENCY-1];

  // layers
  for (genvar s = 0; s < N; s++) begin : g_slot
    logic [3:0][2:0]       lane_q;
    logic                  slot_en_q;
    logic [9:0]            x0_q;
    logic [9:0]            dx_q;
    logic [7:0]            y0_q;
    logic [7:0]            dy_q;
    logic [33:0]           z0_q;
    logic [15:0]           dz_q;
    logic [1:0]            base_q;
    logic [7:0]            alpha_q;
    logic                  test_q;
    logic [1:0][4:0][31:0] texel_q;

    always_ff @(posedge feed_clock) begin
      slot_en_q <= feed_slot_en[s];
      x0_q <= feed_x0[s][9:0];
      dx_q <= feed_dx[s][9:0];
      y0_q <= feed_y0[s][7:0];
      dy_q <= feed_dy[s][7:0];
      z0_q <= feed_z0[s];
      dz_q <= feed_dz[s];
      base_q <= feed_base[s][1:0];
      alpha_q <= feed_alpha[s];
      test_q <= feed_test[s];
      texel_q <= feed_texel[s];
    end

    // x and y take a copy of the lane number each, the depth step two
    for (genvar c = 0; c < 4; c++) begin : g_lane_copy
      (* keep *)
      always_ff @(posedge feed_clock) begin
        lane_q[c] <= lane_id;
      end
    end

    tile_layer #(
      .MERGED       (EARLY_ORDER),
      .DEPTH_STAGES (DEPTH_RANK)
    ) u_layer (
      .clock   (core_clk),
      .lane_id (lane_q),
      .enable  (slot_en_q),
      .x0      (x0_q),
      .dx      (dx_q),
      .y0      (y0_q),
      .dy      (dy_q),
      .z0      (z0_q),
      .dz      (dz_q),
      .base    (base_q),
      .alpha   (alpha_q),
      .test    (test_q),
      .window  (texel_q),
      .product (product[s]),
      .depth   (depth[s+1]),
      .tested  (tested[s+1])
    );
  end

  // partial composite, or the clear value on a first pass
  for (genvar b = 0; b < 56; b++) begin : g_composite
    assign composite[b] = first_pass_q[b / 20] ? CLEAR[b] : comp_q[b];
  end

  tile_delay #(
    .WIDTH  (16),
    .STAGES (DEPTH_RANK)
  ) u_composite_depth (
    .clock   (core_clk),
    .data    (composite[55:40]),
    .delayed (depth[0])
  );

  tile_delay #(
    .WIDTH  (40),
    .STAGES (COLOUR_RANK)
  ) u_composite_colour (
    .clock   (core_clk),
    .data    (composite[39:0]),
    .delayed (composite_colour)
  );

  assign tested[0] = 1'b1;

  // depth order
  tile_compare #(
    .ITEMS (ITEMS)
  ) u_compare (
    .depth   (depth),
    .tested  (tested),
    .swap    (swap),
    .nearest (nearest)
  );

  tile_order #(
    .ITEMS (ITEMS),
    .INDEX (2)
  ) u_order (
    .swap  (order_swap),
    .pick  (pick)
  );

  // opacity rounding, beside the order
  assign colour[0] = composite_colour;

  for (genvar s = 0; s < N; s++) begin : g_colour
    tile_colour u_colour (
      .product (product[s]),
      .colour  (colour[s+1])
    );
  end

  // with two slots compare, order and reorder share one stage
  if (EARLY_ORDER) begin : g_order_early
    logic [ITEMS-1:0][ITEMS-1:0] swap_q;
    logic [15:0]                 swap_nearest;
    logic [15:0]                 stack_nearest;
    logic [ITEMS-1:0][ITEMS-1:0] pick_q;

    always_ff @(posedge core_clk) begin
      swap_q <= swap;
      swap_nearest <= nearest;
      pick_q <= pick;
      stack_nearest <= swap_nearest;
    end

    assign order_swap = swap_q;
    assign select = pick_q;
    assign select_nearest = stack_nearest;
  end else begin : g_order_late
    assign order_swap = swap;
    assign select = pick;
    assign select_nearest = nearest;
  end

  for (genvar p = 0; p < ITEMS; p++) begin : g_reorder
    logic [ITEMS:0][39:0] chosen;

    assign chosen[0] = '0;

    for (genvar j = 0; j < ITEMS; j++) begin : g_item
      assign chosen[j+1] = chosen[j] | (select[p][j] ? colour[j] : 40'd0);
    end

    assign reordered[p] = chosen[ITEMS];
  end

  always_ff @(posedge core_clk) begin
    sorted <= reordered;
    sorted_nearest <= select_nearest;
  end

  // over steps from the bottom of the stack
  // With two slots the first step takes T7, T8 and the carry chain of T9,
  // and the second the rest of T9 to T11. CUTS places each step's
  // registers: bits 0 to 9 after a row, bit 10 after the fold, bit 11 on the
  // result. With three slots each step takes two stages.
  assign blended[0] = sorted[0];

  for (genvar k = 1; k <= N; k++) begin : g_over
    localparam logic [11:0] CUTS = EARLY_ORDER ? 12'h820 : k == 1 ? 12'h420 : 12'hA04;
    localparam int LEAD = EARLY_ORDER || k == 1 ? 2 * (k - 1) : 2;

    logic [39:0] upper;

    if (LEAD > 0) begin : g_upper_delay
      tile_delay #(
        .WIDTH  (40),
        .STAGES (LEAD)
      ) u_upper_delay (
        .clock   (core_clk),
        .data    (sorted[k]),
        .delayed (upper)
      );
    end else begin : g_upper_now
      assign upper = sorted[k];
    end

    tile_over #(
      .CUTS (CUTS)
    ) u_over (
      .clock  (core_clk),
      .lower  (blended[k-1]),
      .upper  (upper),
      .result (blended[k])
    );
  end

  tile_delay #(
    .WIDTH  (16),
    .STAGES (LATENCY - 1 - SORTED_RANK)
  ) u_nearest_delay (
    .clock   (core_clk),
    .data    (sorted_nearest),
    .delayed (result_comp[55:40])
  );

  assign result_comp[39:0] = blended[N];

endmodule
