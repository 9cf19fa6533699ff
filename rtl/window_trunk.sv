module window_trunk #(
  parameter int LAYERS_PER_PASS = 2
) (
  input  logic                                            core_clk,
  input  logic [2:0]                                      stream_rst_n,
  input  logic                                            scan_en,
  input  logic                                            issue_valid,
  input  logic [7:0]                                      issue_lane_en,
  input  logic                                            issue_first_pass,
  input  logic [LAYERS_PER_PASS-1:0]                      issue_slot_en,
  input  logic [LAYERS_PER_PASS-1:0][23:0]                issue_x0,
  input  logic [LAYERS_PER_PASS-1:0][21:0]                issue_dx,
  input  logic [LAYERS_PER_PASS-1:0][23:0]                issue_y0,
  input  logic [LAYERS_PER_PASS-1:0][21:0]                issue_dy,
  input  logic [LAYERS_PER_PASS-1:0][33:0]                issue_z0,
  input  logic [LAYERS_PER_PASS-1:0][15:0]                issue_dz,
  input  logic [LAYERS_PER_PASS-1:0][15:0]                issue_base,
  input  logic [LAYERS_PER_PASS-1:0][7:0]                 issue_alpha,
  input  logic [LAYERS_PER_PASS-1:0]                      issue_test,
  input  logic [LAYERS_PER_PASS-1:0][1:0][11:0][31:0]     window,
  output logic [7:0]                                      feed_valid,
  output logic [7:0]                                      feed_lane_en,
  output logic [7:0]                                      feed_first_pass,
  output logic [7:0][LAYERS_PER_PASS-1:0]                 feed_slot_en,
  output logic [7:0][LAYERS_PER_PASS-1:0][23:0]           feed_x0,
  output logic [7:0][LAYERS_PER_PASS-1:0][21:0]           feed_dx,
  output logic [7:0][LAYERS_PER_PASS-1:0][23:0]           feed_y0,
  output logic [7:0][LAYERS_PER_PASS-1:0][21:0]           feed_dy,
  output logic [7:0][LAYERS_PER_PASS-1:0][33:0]           feed_z0,
  output logic [7:0][LAYERS_PER_PASS-1:0][15:0]           feed_dz,
  output logic [7:0][LAYERS_PER_PASS-1:0][15:0]           feed_base,
  output logic [7:0][LAYERS_PER_PASS-1:0][7:0]            feed_alpha,
  output logic [7:0][LAYERS_PER_PASS-1:0]                 feed_test,
  output logic [7:0][LAYERS_PER_PASS-1:0][1:0][4:0][31:0] feed_texel
);

  localparam int N = LAYERS_PER_PASS;

  typedef struct packed {
    logic                first_pass;
    logic [N-1:0]        slot_en;
    logic [N-1:0][23:0]  x0;
    logic [N-1:0][21:0]  dx;
    logic [N-1:0][23:0]  y0;
    logic [N-1:0][21:0]  dy;
    logic [N-1:0][33:0]  z0;
    logic [N-1:0][15:0]  dz;
    logic [N-1:0][15:0]  base;
    logic [N-1:0][7:0]   alpha;
    logic [N-1:0]        test;
  } span_t;

  span_t                        span_issue;
  span_t [4:1]                  span_delay;
  logic [4:1]                   valid_delay;
  logic                         span_enable;
  logic [N-1:0][1:0]            window_enable;
  logic [4:1][7:0]              lane_delay;
  logic [4:1]                   span_clock;
  logic [N-1:0][1:0][11:0][31:0] window_q;
  logic [7:0]                   launch_enable;
  logic [7:0][N-1:0]            texel_enable;

  assign span_issue.first_pass = issue_first_pass;
  assign span_issue.slot_en = issue_slot_en;
  assign span_issue.x0 = issue_x0;
  assign span_issue.dx = issue_dx;
  assign span_issue.y0 = issue_y0;
  assign span_issue.dy = issue_dy;
  assign span_issue.z0 = issue_z0;
  assign span_issue.dz = issue_dz;
  assign span_issue.base = issue_base;
  assign span_issue.alpha = issue_alpha;
  assign span_issue.test = issue_test;

  // span delay to meet the window, which is registered four cycles after the
  // issue. The lane enables clear on reset copies of their own.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[3:1], issue_valid};
    end
  end

  // The tree copies a gate once per 24 registers behind it, and every copy
  // loads the gate's enable. The window and launch registers are therefore
  // split among gates of at most 384 registers at two layers per pass, and
  // each gate has its own copy of the valid stage that enables it, which
  // takes the same next value as that stage.
  (* keep *)
  always_ff @(posedge core_clk) begin
    span_enable <= stream_rst_n[0] && valid_delay[2];
  end

  for (genvar s = 0; s < N; s++) begin : g_window_enable_slot
    for (genvar r = 0; r < 2; r++) begin : g_row
      (* keep *)
      always_ff @(posedge core_clk) begin
        window_enable[s][r] <= stream_rst_n[0] && valid_delay[2];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[1]) begin
      lane_delay[2:1] <= '0;
    end else begin
      lane_delay[2:1] <= {lane_delay[1], issue_lane_en};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[2]) begin
      lane_delay[4:3] <= '0;
    end else begin
      lane_delay[4:3] <= lane_delay[3:2];
    end
  end

  clock_gate u_span_gate_1 (
    .clock       (core_clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clock (span_clock[1])
  );

  for (genvar d = 2; d <= 3; d++) begin : g_span_gate
    clock_gate u_span_gate (
      .clock       (core_clk),
      .enable      (valid_delay[d-1]),
      .test_enable (scan_en),
      .gated_clock (span_clock[d])
    );
  end

  clock_gate u_span_gate_4 (
    .clock       (core_clk),
    .enable      (span_enable),
    .test_enable (scan_en),
    .gated_clock (span_clock[4])
  );

  always_ff @(posedge span_clock[1]) begin
    span_delay[1] <= span_issue;
  end

  always_ff @(posedge span_clock[2]) begin
    span_delay[2] <= span_delay[1];
  end

  always_ff @(posedge span_clock[3]) begin
    span_delay[3] <= span_delay[2];
  end

  always_ff @(posedge span_clock[4]) begin
    span_delay[4] <= span_delay[3];
  end

  // the rotation ends beside the banks, and this register takes the
  // window before its flight down the column to the launch copies
  for (genvar s = 0; s < N; s++) begin : g_window_slot
    for (genvar r = 0; r < 2; r++) begin : g_row
      logic             window_clock;
      logic [11:0][31:0] window_row;

      clock_gate u_window_gate (
        .clock       (core_clk),
        .enable      (window_enable[s][r]),
        .test_enable (scan_en),
        .gated_clock (window_clock)
      );

      always_ff @(posedge window_clock) begin
        window_row <= window[s][r];
      end

      assign window_q[s][r] = window_row;
    end
  end

  // Launch registers, one set per tile, placed at the tile's west edge by
  // flow/scripts/feed_launch.tcl, so that only a short net reaches each feed
  // pin. A tile's span fields and each slot's texels have gates of their own,
  // each enabled by its own copy of valid_delay[4].
  for (genvar i = 0; i < 8; i++) begin : g_tile
    logic                         launch_valid;
    logic                         launch_lane_en;
    logic                         launch_clock;
    span_t                        launch_span;
    logic [N-1:0][1:0][4:0][31:0] launch_texel;

    // the copies would be merged as equal registers without keep
    (* keep *)
    always_ff @(posedge core_clk) begin
      launch_enable[i] <= stream_rst_n[0] && valid_delay[3];
      launch_valid <= stream_rst_n[0] && valid_delay[4];
      launch_lane_en <= stream_rst_n[0] && lane_delay[4][i];
    end

    clock_gate u_launch_gate (
      .clock       (core_clk),
      .enable      (launch_enable[i]),
      .test_enable (scan_en),
      .gated_clock (launch_clock)
    );

    (* keep *)
    always_ff @(posedge launch_clock) begin
      launch_span <= span_delay[4];
    end

    // texels lane to lane + 4 of each row
    for (genvar s = 0; s < N; s++) begin : g_slot
      logic texel_clock;

      (* keep *)
      always_ff @(posedge core_clk) begin
        texel_enable[i][s] <= stream_rst_n[0] && valid_delay[3];
      end

      clock_gate u_texel_gate (
        .clock       (core_clk),
        .enable      (texel_enable[i][s]),
        .test_enable (scan_en),
        .gated_clock (texel_clock)
      );

      for (genvar r = 0; r < 2; r++) begin : g_row
        logic [4:0][31:0] texel;

        (* keep *)
        always_ff @(posedge texel_clock) begin
          texel <= window_q[s][r][i +: 5];
        end

        assign launch_texel[s][r] = texel;
      end
    end

    assign feed_valid[i] = launch_valid;
    assign feed_lane_en[i] = launch_lane_en;
    assign feed_first_pass[i] = launch_span.first_pass;
    assign feed_slot_en[i] = launch_span.slot_en;
    assign feed_x0[i] = launch_span.x0;
    assign feed_dx[i] = launch_span.dx;
    assign feed_y0[i] = launch_span.y0;
    assign feed_dy[i] = launch_span.dy;
    assign feed_z0[i] = launch_span.z0;
    assign feed_dz[i] = launch_span.dz;
    assign feed_base[i] = launch_span.base;
    assign feed_alpha[i] = launch_span.alpha;
    assign feed_test[i] = launch_span.test;
    assign feed_texel[i] = launch_texel;
  end

endmodule
