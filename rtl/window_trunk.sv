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
  logic [1:0]                   launch_enable;
  logic [1:0][N-1:0][1:0]       texel_enable;
  logic [4:1][7:0]              lane_delay;
  logic [4:1]                   span_clock;
  logic [N-1:0][1:0][11:0][31:0] window_q;
  logic [1:0]                   launch_valid;
  logic [1:0][3:0]              launch_lane_en;
  span_t [1:0]                  launch_span;
  logic [1:0][N-1:0][1:0][7:0][31:0] launch_texel;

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
  // split among gates of at most 384 registers, and each gate has its own
  // copy of the valid stage that enables it, which takes the same next value
  // as that stage.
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

  for (genvar h = 0; h < 2; h++) begin : g_launch_enable
    (* keep *)
    always_ff @(posedge core_clk) begin
      launch_enable[h] <= stream_rst_n[0] && valid_delay[3];
    end

    for (genvar s = 0; s < N; s++) begin : g_slot
      for (genvar r = 0; r < 2; r++) begin : g_row
        (* keep *)
        always_ff @(posedge core_clk) begin
          texel_enable[h][s][r] <= stream_rst_n[0] && valid_delay[3];
        end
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

  // launch registers, copy 0 for tiles 0 to 3 and copy 1 for tiles 4 to 7
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      launch_lane_en <= '0;
    end else begin
      launch_lane_en <= lane_delay[4];
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_copy
    logic launch_clock;

    clock_gate u_launch_gate (
      .clock       (core_clk),
      .enable      (launch_enable[h]),
      .test_enable (scan_en),
      .gated_clock (launch_clock)
    );

    // the copies would be merged as equal registers without keep
    (* keep *) logic                         copy_valid;
    (* keep *) span_t                        copy_span;
    logic [N-1:0][1:0][7:0][31:0]            copy_texel;

    for (genvar s = 0; s < N; s++) begin : g_slot
      for (genvar r = 0; r < 2; r++) begin : g_row
        logic                       texel_clock;
        (* keep *) logic [7:0][31:0] texel;

        clock_gate u_texel_gate (
          .clock       (core_clk),
          .enable      (texel_enable[h][s][r]),
          .test_enable (scan_en),
          .gated_clock (texel_clock)
        );

        always_ff @(posedge texel_clock) begin
          texel <= window_q[s][r][4*h +: 8];
        end

        assign copy_texel[s][r] = texel;
      end
    end

    always_ff @(posedge core_clk) begin
      if (!stream_rst_n[0]) begin
        copy_valid <= 1'b0;
      end else begin
        copy_valid <= valid_delay[4];
      end
    end

    always_ff @(posedge launch_clock) begin
      copy_span <= span_delay[4];
    end

    assign launch_valid[h] = copy_valid;

    assign launch_span[h] = copy_span;
    assign launch_texel[h] = copy_texel;
  end

  // each tile's slice, texels lane to lane + 4 of each row
  for (genvar i = 0; i < 8; i++) begin : g_tile
    localparam int H = i / 4;

    assign feed_valid[i] = launch_valid[H];
    assign feed_lane_en[i] = launch_lane_en[H][i%4];
    assign feed_first_pass[i] = launch_span[H].first_pass;
    assign feed_slot_en[i] = launch_span[H].slot_en;
    assign feed_x0[i] = launch_span[H].x0;
    assign feed_dx[i] = launch_span[H].dx;
    assign feed_y0[i] = launch_span[H].y0;
    assign feed_dy[i] = launch_span[H].dy;
    assign feed_z0[i] = launch_span[H].z0;
    assign feed_dz[i] = launch_span[H].dz;
    assign feed_base[i] = launch_span[H].base;
    assign feed_alpha[i] = launch_span[H].alpha;
    assign feed_test[i] = launch_span[H].test;

    for (genvar s = 0; s < N; s++) begin : g_slot
      for (genvar r = 0; r < 2; r++) begin : g_row
        assign feed_texel[i][s][r] = launch_texel[H][s][r][i%4 +: 5];
      end
    end
  end

endmodule
