module span_sequencer #(
  parameter int LAYERS_PER_PASS = 2
) (
  input  logic                                 core_clk,
  // stream reset copies: 0 for the sequencer, 1 for the pass loader and the
  // rest for the warp unit
  input  logic [2*LAYERS_PER_PASS+3:0]         stream_rst_n,
  input  logic                                 scan_en,

  input  logic                                 desc_valid,
  output logic                                 desc_ready,
  input  logic [6:0]                           desc_tx,
  input  logic [6:0]                           desc_ty,
  input  logic [2:0]                           desc_layers,
  input  logic                                 desc_frame_start,
  input  logic                                 desc_frame_end,
  input  logic [5:0][1:0]                      desc_layer,
  input  logic [5:0][12:0]                     desc_vy,
  input  logic [5:0][6:0]                      desc_vn,
  input  logic [5:0][9:0]                      desc_vk,
  input  logic [5:0][2:0]                      desc_vm,
  input  logic [3:0][8:0][31:0]                layer_hom,
  input  logic [3:0][31:0]                     layer_z0,
  input  logic [3:0][15:0]                     layer_zx,
  input  logic [3:0][15:0]                     layer_zy,
  input  logic [3:0][7:0]                      layer_opacity,
  input  logic [3:0]                           layer_test,
  input  logic [3:0][12:0]                     layer_width,
  input  logic [3:0][12:0]                     layer_height,

  input  logic                                 pass_written,
  output logic                                 pass_issued,

  output logic [LAYERS_PER_PASS+1:0]           issue_valid,
  output logic [7:0]                           issue_lane_en,
  output logic                                 issue_pass_start,
  output logic                                 issue_first_pass,
  output logic                                 issue_last_pass,
  output logic                                 issue_tile_end,
  output logic                                 issue_frame_start,
  output logic                                 issue_frame_end,
  output logic [6:0]                           issue_address,
  output logic                                 issue_half,
  output logic [LAYERS_PER_PASS-1:0]           issue_slot_en,
  output logic [LAYERS_PER_PASS-1:0][1:0]      issue_row_ok,
  output logic [LAYERS_PER_PASS-1:0][15:0]     issue_row,
  output logic [LAYERS_PER_PASS-1:0][15:0]     issue_base,
  output logic [LAYERS_PER_PASS-1:0][15:0]     issue_column_low,
  output logic [LAYERS_PER_PASS-1:0][15:0]     issue_column_high,
  output logic [LAYERS_PER_PASS-1:0][23:0]     issue_x0,
  output logic [LAYERS_PER_PASS-1:0][21:0]     issue_dx,
  output logic [LAYERS_PER_PASS-1:0][23:0]     issue_y0,
  output logic [LAYERS_PER_PASS-1:0][21:0]     issue_dy,
  output logic [LAYERS_PER_PASS-1:0][33:0]     issue_z0,
  output logic [LAYERS_PER_PASS-1:0][15:0]     issue_dz,
  output logic [LAYERS_PER_PASS-1:0][7:0]      issue_alpha,
  output logic [LAYERS_PER_PASS-1:0]           issue_test,

  input  logic [1:0]                           drain_tiles,
  input  logic [7:0]                           drain_next
);

  localparam int N = LAYERS_PER_PASS;

  // pass setup
  logic [N-1:0]             setup_slot_en;
  logic [N-1:0][45:0]       setup_x;
  logic [N-1:0][45:0]       setup_y;
  logic [N-1:0][45:0]       setup_w;
  logic [N-1:0][31:0]       setup_x_column;
  logic [N-1:0][31:0]       setup_x_row;
  logic [N-1:0][31:0]       setup_y_column;
  logic [N-1:0][31:0]       setup_y_row;
  logic [N-1:0][31:0]       setup_w_column;
  logic [N-1:0][31:0]       setup_w_row;
  logic                     setup_denominator_valid;
  logic                     setup_denominator_take;
  logic                     setup_numerator_valid;
  logic                     setup_numerator_take;
  logic [1:0][N-1:0]        pass_slot_en;
  logic [1:0]               pass_first;
  logic [1:0]               pass_last;
  logic [1:0]               pass_frame_start;
  logic [1:0]               pass_frame_end;
  logic [1:0][N-1:0][33:0]  pass_z;
  logic [1:0][N-1:0][15:0]  pass_zx;
  logic [1:0][N-1:0][15:0]  pass_zy;
  logic [1:0][N-1:0][7:0]   pass_alpha;
  logic [1:0][N-1:0]        pass_test;
  logic [1:0][N-1:0][15:0]  pass_column_low;
  logic [1:0][N-1:0][15:0]  pass_column_high;
  logic [1:0][N-1:0][12:0]  pass_row_low;
  logic [1:0][N-1:0][13:0]  pass_row_high;
  logic [1:0]               pass_release;

  pass_loader #(
    .LAYERS_PER_PASS (N)
  ) u_pass_loader (
    .core_clk                (core_clk),
    .stream_rst_n            (stream_rst_n[1]),
    .scan_en                 (scan_en),
    .desc_valid              (desc_valid),
    .desc_ready              (desc_ready),
    .desc_tx                 (desc_tx),
    .desc_ty                 (desc_ty),
    .desc_layers             (desc_layers),
    .desc_frame_start        (desc_frame_start),
    .desc_frame_end          (desc_frame_end),
    .desc_layer              (desc_layer),
    .desc_vy                 (desc_vy),
    .desc_vn                 (desc_vn),
    .desc_vk                 (desc_vk),
    .desc_vm                 (desc_vm),
    .layer_hom               (layer_hom),
    .layer_z0                (layer_z0),
    .layer_zx                (layer_zx),
    .layer_zy                (layer_zy),
    .layer_opacity           (layer_opacity),
    .layer_test              (layer_test),
    .layer_width             (layer_width),
    .layer_height            (layer_height),
    .setup_slot_en           (setup_slot_en),
    .setup_x                 (setup_x),
    .setup_y                 (setup_y),
    .setup_w                 (setup_w),
    .setup_x_column          (setup_x_column),
    .setup_x_row             (setup_x_row),
    .setup_y_column          (setup_y_column),
    .setup_y_row             (setup_y_row),
    .setup_w_column          (setup_w_column),
    .setup_w_row             (setup_w_row),
    .setup_denominator_valid (setup_denominator_valid),
    .setup_denominator_take  (setup_denominator_take),
    .setup_numerator_valid   (setup_numerator_valid),
    .setup_numerator_take    (setup_numerator_take),
    .pass_slot_en            (pass_slot_en),
    .pass_first              (pass_first),
    .pass_last               (pass_last),
    .pass_frame_start        (pass_frame_start),
    .pass_frame_end          (pass_frame_end),
    .pass_z                  (pass_z),
    .pass_zx                 (pass_zx),
    .pass_zy                 (pass_zy),
    .pass_alpha              (pass_alpha),
    .pass_test               (pass_test),
    .pass_column_low         (pass_column_low),
    .pass_column_high        (pass_column_high),
    .pass_row_low            (pass_row_low),
    .pass_row_high           (pass_row_high),
    .pass_release            (pass_release)
  );

  // anchors and row buffer
  logic                     look_valid;
  logic                     look_next;
  logic [N-1:0][7:0]        look_sx;
  logic [N-1:0][7:0]        look_sy;
  logic [N-1:0][16:0]       look_dx;
  logic [N-1:0][16:0]       look_dy;
  logic [N-1:0]             look_row_valid;
  logic                     data_next;
  logic [N-1:0][20:0]       data_sx;
  logic [N-1:0][20:0]       data_sy;
  logic [N-1:0][16:0]       data_dx;
  logic [N-1:0][16:0]       data_dy;
  logic [N-1:0]             data_row_valid;

  warp_unit #(
    .LAYERS_PER_PASS (N)
  ) u_warp_unit (
    .core_clk                (core_clk),
    .stream_rst_n            (stream_rst_n[2 +: 2*N+2]),
    .scan_en                 (scan_en),
    .setup_slot_en           (setup_slot_en),
    .setup_x                 (setup_x),
    .setup_y                 (setup_y),
    .setup_w                 (setup_w),
    .setup_x_column          (setup_x_column),
    .setup_x_row             (setup_x_row),
    .setup_y_column          (setup_y_column),
    .setup_y_row             (setup_y_row),
    .setup_w_column          (setup_w_column),
    .setup_w_row             (setup_w_row),
    .setup_denominator_valid (setup_denominator_valid),
    .setup_denominator_take  (setup_denominator_take),
    .setup_numerator_valid   (setup_numerator_valid),
    .setup_numerator_take    (setup_numerator_take),
    .look_valid              (look_valid),
    .look_next               (look_next),
    .look_sx                 (look_sx),
    .look_sy                 (look_sy),
    .look_dx                 (look_dx),
    .look_dy                 (look_dy),
    .look_row_valid          (look_row_valid),
    .data_next               (data_next),
    .data_sx                 (data_sx),
    .data_sy                 (data_sy),
    .data_dx                 (data_dx),
    .data_dy                 (data_dy),
    .data_row_valid          (data_row_valid)
  );

  // stage enables
  logic take;
  logic s0_valid;
  logic s1_valid;
  logic s2_valid;
  logic s0_enable;
  logic s1_enable;
  logic s2_enable;
  logic s0_load;

  assign s2_enable = !s2_valid || take;
  assign s1_enable = !s1_valid || s2_enable;
  assign s0_enable = !s0_valid || s1_enable;
  assign s0_load = s0_enable && look_valid;

  logic s0_clock;
  logic s1_clock;
  logic s2_clock;
  logic loop_clock;

  clock_gate u_stage0_gate (
    .clock       (core_clk),
    .enable      (s0_load),
    .test_enable (scan_en),
    .gated_clock (s0_clock)
  );

  clock_gate u_stage1_gate (
    .clock       (core_clk),
    .enable      (s1_enable),
    .test_enable (scan_en),
    .gated_clock (s1_clock)
  );

  clock_gate u_stage2_gate (
    .clock       (core_clk),
    .enable      (s2_enable),
    .test_enable (scan_en),
    .gated_clock (s2_clock)
  );

  clock_gate u_loop_gate (
    .clock       (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clock (loop_clock)
  );

  // span walk
  logic [4:0]        look_row;
  logic [1:0]        look_span;
  logic              look_parity;
  logic [N-1:0][1:0] look_span_copy;

  assign look_next = s0_load && (look_span == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      look_row <= '0;
      look_span <= '0;
      look_parity <= 1'b0;
    end else if (s0_load) begin
      look_span <= look_span + 2'd1;
      if (look_span == 2'd3) begin
        look_row <= look_row + 5'd1;
        if (look_row == 5'd31) begin
          look_parity <= !look_parity;
        end
      end
    end
  end

  // each slot's span offsets take their own copy of the span; keep on each
  // copy's block stops synthesis from merging the equal copies
  for (genvar s = 0; s < N; s++) begin : g_look_span
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!stream_rst_n[0]) begin
        look_span_copy[s] <= '0;
      end else if (s0_load) begin
        look_span_copy[s] <= look_span_copy[s] + 2'd1;
      end
    end
  end

  // stage 0: span fractions
  logic [N-1:0]            look_slot_en;
  logic [4:0]              s0_row;
  logic [1:0]              s0_span;
  logic                    s0_parity;
  logic [N-1:0][1:0][7:0]  s0_x_fraction;
  logic [N-1:0][4:0][7:0]  s0_x_step_fraction;
  logic [N-1:0][4:0][3:0]  s0_x_step_whole;
  logic [N-1:0][7:0]       s0_y_fraction;
  logic [N-1:0][3:0][7:0]  s0_y_step_fraction;
  logic [N-1:0]            s0_y_step_zero;
  logic [N-1:0]            s0_y_step_back;
  logic [N-1:0]            s0_active;

  assign look_slot_en = pass_slot_en[look_parity];

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      s0_valid <= 1'b0;
    end else if (s0_enable) begin
      s0_valid <= look_valid;
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_stage0
    logic [4:0]        x_span_offset;
    logic [4:0]        y_span_offset;
    logic signed [8:0] x_whole;
    logic signed [8:0] y_whole;
    logic [3:0]        x_whole_clamped;

    // 8*span*dx modulo 256 needs only the low five bits of dx
    assign x_span_offset = (look_span_copy[s][0] ? look_dx[s][4:0] : 5'd0) + (look_span_copy[s][1] ? {look_dx[s][3:0], 1'b0} : 5'd0);
    assign y_span_offset = (look_span_copy[s][0] ? look_dy[s][4:0] : 5'd0) + (look_span_copy[s][1] ? {look_dy[s][3:0], 1'b0} : 5'd0);
    assign x_whole = signed'(look_dx[s][16:8]);
    assign y_whole = signed'(look_dy[s][16:8]);

    // steps of 5 or more, or -4 or less, move every lane out of reach
    always_comb begin
      if (x_whole > 9'sd5) begin
        x_whole_clamped = 4'd5;
      end else if (x_whole < -9'sd4) begin
        x_whole_clamped = 4'b1100;
      end else begin
        x_whole_clamped = x_whole[3:0];
      end
    end

    always_ff @(posedge s0_clock) begin
      s0_y_fraction[s] <= look_sy[s] + {y_span_offset, 3'd0};
      s0_y_step_zero[s] <= y_whole == 9'sd0;
      s0_y_step_back[s] <= y_whole == -9'sd1;
      s0_active[s] <= look_slot_en[s] && look_row_valid[s];
    end

    // the fractions and steps feed every lane's carry, so the lanes share
    // out copies of them (see lane_prefix)
    for (genvar c = 0; c < 2; c++) begin : g_x_copy
      (* keep *)
      always_ff @(posedge s0_clock) begin
        s0_x_fraction[s][c] <= look_sx[s] + {x_span_offset, 3'd0};
      end
    end

    for (genvar c = 0; c < 5; c++) begin : g_x_step_copy
      (* keep *)
      always_ff @(posedge s0_clock) begin
        s0_x_step_fraction[s][c] <= look_dx[s][7:0];
      end
    end

    for (genvar c = 0; c < 4; c++) begin : g_step_copy
      (* keep *)
      always_ff @(posedge s0_clock) begin
        s0_y_step_fraction[s][c] <= look_dy[s][7:0];
      end
    end

    for (genvar c = 0; c < 5; c++) begin : g_whole_copy
      (* keep *)
      always_ff @(posedge s0_clock) begin
        s0_x_step_whole[s][c] <= x_whole_clamped;
      end
    end
  end

  always_ff @(posedge s0_clock) begin
    s0_row <= look_row;
    s0_span <= look_span;
    s0_parity <= look_parity;
  end

  // stage 1: lane distances
  logic [4:0]                  s1_row;
  logic [1:0]                  s1_span;
  logic                        s1_parity;
  logic [N-1:0][1:0][7:1][5:0] s1_distance;
  logic [N-1:0][6:0]           s1_same_row;
  logic [N-1:0]                s1_shrinking;
  logic [N-1:0][1:0]           s1_active;

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      s1_valid <= 1'b0;
    end else if (s1_enable) begin
      s1_valid <= s0_valid;
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_stage1
    logic [7:1][5:0] distance;
    logic [6:0]      same_row;
    logic            shrinking;

    lane_prefix u_lane_prefix (
      .x_fraction      (s0_x_fraction[s]),
      .x_step_fraction (s0_x_step_fraction[s]),
      .x_step_whole    (s0_x_step_whole[s]),
      .y_fraction      (s0_y_fraction[s]),
      .y_step_fraction (s0_y_step_fraction[s]),
      .y_step_zero     (s0_y_step_zero[s]),
      .y_step_back     (s0_y_step_back[s]),
      .distance        (distance),
      .same_row        (same_row),
      .shrinking       (shrinking)
    );

    always_ff @(posedge s1_clock) begin
      s1_same_row[s] <= same_row;
      s1_shrinking[s] <= shrinking;
    end

    // every distance meets the other six lanes' in the issue table, so it has
    // two copies, and the slot flag one per half of the lane pairs
    for (genvar c = 0; c < 2; c++) begin : g_distance_copy
      (* keep *)
      always_ff @(posedge s1_clock) begin
        s1_distance[s][c] <= distance;
      end
    end

    for (genvar c = 0; c < 2; c++) begin : g_active_copy
      (* keep *)
      always_ff @(posedge s1_clock) begin
        s1_active[s][c] <= s0_active[s];
      end
    end
  end

  always_ff @(posedge s1_clock) begin
    s1_row <= s0_row;
    s1_span <= s0_span;
    s1_parity <= s0_parity;
  end

  // stage 2: issue table
  logic [4:0]                  s2_row;
  logic [1:0]                  s2_span;
  logic                        s2_parity;
  logic                        s2_pass_start;
  logic                        s2_first_pass;
  logic                        s2_last_span;
  logic                        s2_pass_last;
  logic                        s2_tile_last;
  logic [7:0][3:0]             s2_next_lane;
  logic [N-1:0][6:0][1:0]      s2_offset;
  logic [7:0][3:0]             table_next_lane;
  logic [N-1:0][6:0][1:0]      table_offset;

  span_table #(
    .LAYERS_PER_PASS (N)
  ) u_span_table (
    .distance  (s1_distance),
    .same_row  (s1_same_row),
    .shrinking (s1_shrinking),
    .active    (s1_active),
    .next_lane (table_next_lane),
    .offset    (table_offset)
  );

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      s2_valid <= 1'b0;
    end else if (s2_enable) begin
      s2_valid <= s1_valid;
    end
  end

  // the pass marks of a span are registered here, since its set is loaded
  // before its first anchors and stays until its last issue
  always_ff @(posedge s2_clock) begin
    s2_row <= s1_row;
    s2_span <= s1_span;
    s2_parity <= s1_parity;
    s2_pass_start <= (s1_row == 5'd0) && (s1_span == 2'd0);
    s2_first_pass <= pass_first[s1_parity];
    s2_last_span <= s1_span == 2'd3;
    s2_pass_last <= (s1_row == 5'd31) && (s1_span == 2'd3);
    s2_tile_last <= (s1_row == 5'd31) && (s1_span == 2'd3) && pass_last[s1_parity];
    s2_next_lane <= table_next_lane;
    s2_offset <= table_offset;
  end

  // issue loop
  logic                    loop_valid;
  logic [N+3:0][2:0]       loop_lane;
  logic [4:0]              loop_row;
  logic [1:0]              loop_span;
  logic                    loop_parity;
  logic                    loop_first_span;
  logic                    loop_last_span;
  logic                    loop_pass_last;
  logic                    loop_tile_last;
  logic [7:0]              loop_span_ends;
  logic [7:0][2:0]         loop_next_index;
  logic [N-1:0][6:0][1:0]  loop_offset;
  logic [3:0]              next_lane;
  logic                    span_done;
  logic                    loop_pass_start;
  logic                    loop_pass_end;
  logic                    loop_tile_end;
  logic [1:0]              tiles_issued;
  logic [1:0]              drains_owed;
  logic [1:0]              passes_written;
  logic                    drain_clear;
  logic                    written_clear;

  // copies 0 and 1 of the lane walk the issue table, copy 2 feeds the lane
  // enables, copy 3 the adders' copies and copy 4 + s the window offsets of
  // slot s
  assign next_lane = {loop_span_ends[loop_lane[0]], loop_next_index[loop_lane[1]]};
  assign span_done = loop_valid && next_lane[3];
  assign loop_pass_start = loop_first_span && (loop_lane[0] == 3'd0);
  assign loop_pass_end = span_done && loop_pass_last;
  assign loop_tile_end = span_done && loop_tile_last;

  // drain and pass checks
  assign drains_owed = tiles_issued - drain_tiles;
  assign drain_clear = (drains_owed == 2'd0) || (s2_first_pass && (drains_owed == 2'd1) && (drain_next > {1'b0, s2_row, s2_span}));
  assign written_clear = !s2_pass_start || (passes_written != 2'd0);

  // the span after a screen tile's last issue waits one cycle, so that its
  // drain check sees the new count
  assign take = s2_valid && drain_clear && written_clear && (!loop_valid || (span_done && !loop_tile_end));

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      loop_valid <= 1'b0;
    end else if (take) begin
      loop_valid <= 1'b1;
    end else if (span_done) begin
      loop_valid <= 1'b0;
    end
  end

  for (genvar c = 0; c < N + 4; c++) begin : g_loop_lane
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!stream_rst_n[0]) begin
        loop_lane[c] <= '0;
      end else if (take) begin
        loop_lane[c] <= '0;
      end else if (loop_valid && !span_done) begin
        loop_lane[c] <= next_lane[2:0];
      end
    end
  end

  // the table's end flags and next lanes are held apart, so that each walk
  // copy reads one of them
  logic [7:0]      s2_span_ends;
  logic [7:0][2:0] s2_next_index;

  for (genvar j = 0; j < 8; j++) begin : g_split
    assign s2_span_ends[j] = s2_next_lane[j][3];
    assign s2_next_index[j] = s2_next_lane[j][2:0];
  end

  always_ff @(posedge loop_clock) begin
    loop_row <= s2_row;
    loop_span <= s2_span;
    loop_parity <= s2_parity;
    loop_first_span <= s2_pass_start;
    loop_last_span <= s2_last_span;
    loop_pass_last <= s2_pass_last;
    loop_tile_last <= s2_tile_last;
    loop_span_ends <= s2_span_ends;
    loop_next_index <= s2_next_index;
    loop_offset <= s2_offset;
  end

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      tiles_issued <= '0;
      passes_written <= '0;
    end else begin
      tiles_issued <= tiles_issued + 2'(loop_tile_end);
      passes_written <= passes_written + 2'(pass_written) - 2'(take && s2_pass_start);
    end
  end

  assign data_next = span_done && loop_last_span;

  // depth selects of the loop, registered with the span: the row base takes
  // the pass's plane on row 0 and the running row value after it, a copy per
  // half word; the steps take the plane's zx and zy by parity and span bit
  logic                      s2_first_row;
  logic [N-1:0][2:0][1:0]    z_base_select;
  logic [N-1:0][1:0]         zy_select;
  logic [N-1:0][1:0][1:0]    zx_select;

  assign s2_first_row = s2_row == 5'd0;

  for (genvar s = 0; s < N; s++) begin : g_depth_select
    for (genvar c = 0; c < 2; c++) begin : g_half
      (* keep *)
      always_ff @(posedge loop_clock) begin
        z_base_select[s][0][c] <= s2_first_row && !s2_parity;
        z_base_select[s][1][c] <= s2_first_row && s2_parity;
        z_base_select[s][2][c] <= !s2_first_row;
      end
    end

    (* keep *)
    always_ff @(posedge loop_clock) begin
      zy_select[s] <= {s2_parity, !s2_parity};
    end

    for (genvar p = 0; p < 2; p++) begin : g_parity
      (* keep *)
      always_ff @(posedge loop_clock) begin
        zx_select[s][p] <= {s2_span[1] && (s2_parity == 1'(p)), s2_span[0] && (s2_parity == 1'(p))};
      end
    end
  end

  // issue stage 1: row anchors
  logic                        d1_valid;
  logic [7:0]                  d1_lane_en;
  logic [2:0]                  d1_lane;
  logic [4:0]                  d1_row;
  logic [1:0]                  d1_span;
  logic                        d1_parity;
  logic                        d1_pass_start;
  logic                        d1_pass_end;
  logic [N-1:0][1:0]           d1_offset;
  logic [N-1:0][20:0]          d1_sx;
  logic [N-1:0][20:0]          d1_sy;
  logic [N-1:0][16:0]          d1_dx;
  logic [N-1:0][16:0]          d1_dy;
  logic [N-1:0]                d1_row_valid;
  logic [N-1:0][33:0]          d1_z_base;
  logic [N-1:0][19:0]          d1_z_span;
  logic [N-1:0][1:0]           d1_z_sign;
  logic [N-1:0][1:0][1:0][1:0] d1_span_select;
  logic [N-1:0][1:0][1:0][2:0] d1_lane_select;
  logic [N-1:0][33:0]          z_row;
  logic [7:0]                  lane_en;
  logic                        row_done;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      lane_en[i] = (3'(i) >= loop_lane[2]) && (4'(i) < next_lane);
    end
  end

  assign row_done = span_done && loop_last_span;

  logic row_clock;

  clock_gate u_row_gate (
    .clock       (core_clk),
    .enable      (row_done),
    .test_enable (scan_en),
    .gated_clock (row_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= loop_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d1_lane_en <= lane_en;
    d1_lane <= loop_lane[3];
    d1_row <= loop_row;
    d1_span <= loop_span;
    d1_parity <= loop_parity;
    d1_pass_start <= loop_pass_start;
    d1_pass_end <= loop_pass_end;
    d1_sx <= data_sx;
    d1_sy <= data_sy;
    d1_dx <= data_dx;
    d1_dy <= data_dy;
    d1_row_valid <= data_row_valid;
  end

  for (genvar s = 0; s < N; s++) begin : g_stage_row
    logic [33:0]      z_base;
    logic [15:0]      zy;
    logic [1:0][15:0] zx_term;
    logic [20:0]      z_span;

    for (genvar b = 0; b < 34; b++) begin : g_base
      assign z_base[b] = (pass_z[0][s][b] && z_base_select[s][0][b / 17]) || (pass_z[1][s][b] && z_base_select[s][1][b / 17]) || (z_row[s][b] && z_base_select[s][2][b / 17]);
    end

    assign zy = (pass_zy[0][s] & {16{zy_select[s][0]}}) | (pass_zy[1][s] & {16{zy_select[s][1]}});

    for (genvar b = 0; b < 2; b++) begin : g_span_bit
      assign zx_term[b] = (pass_zx[0][s] & {16{zx_select[s][0][b]}}) | (pass_zx[1][s] & {16{zx_select[s][1][b]}});
    end

    assign z_span = (21'(signed'(zx_term[0])) <<< 3) + (21'(signed'(zx_term[1])) <<< 4);

    always_ff @(posedge core_clk) begin
      d1_offset[s] <= (loop_lane[4+s] == 3'd7) ? 2'd0 : loop_offset[s][loop_lane[4+s]];
      d1_z_base[s] <= z_base;
      d1_z_span[s] <= z_span[19:0];
    end

    // the sign of the span's depth step extends over 14 adder bits, seven
    // on each copy
    for (genvar c = 0; c < 2; c++) begin : g_z_sign_copy
      (* keep *)
      always_ff @(posedge core_clk) begin
        d1_z_sign[s][c] <= z_span[20];
      end
    end

    // one zy per row of the pass
    always_ff @(posedge row_clock) begin
      z_row[s] <= z_base + 34'(signed'(zy));
    end

    // each half of each slot's x and y adders takes its own copy of the
    // span and lane
    for (genvar v = 0; v < 2; v++) begin : g_coordinate
      for (genvar h = 0; h < 2; h++) begin : g_half
        (* keep *)
        always_ff @(posedge core_clk) begin
          d1_span_select[s][v][h] <= loop_span;
          d1_lane_select[s][v][h] <= loop_lane[3];
        end
      end
    end
  end

  // issue stage 2: lane 0 coordinates
  logic                    d2_valid;
  logic [7:0]              d2_lane_en;
  logic [2:0]              d2_lane;
  logic [4:0]              d2_row;
  logic [1:0]              d2_span;
  logic                    d2_parity;
  logic [N-1:0]            d2_parity_copy;
  logic                    d2_pass_start;
  logic                    d2_pass_end;
  logic [N-1:0][1:0]       d2_offset;
  logic [N-1:0][23:0]      d2_x0;
  logic [N-1:0][23:0]      d2_y0;
  logic [N-1:0][11:0]      d2_x_lane;
  logic [N-1:0][11:0]      d2_y_lane;
  logic [N-1:0]            d2_x_carry;
  logic [N-1:0]            d2_y_carry;
  logic [N-1:0][16:0]      d2_dx;
  logic [N-1:0][16:0]      d2_dy;
  logic [N-1:0]            d2_row_valid;
  logic [N-1:0][33:0]      d2_z;

  // an addend under a select per half word
  function automatic logic [23:0] gated(input logic [23:0] value, input logic [1:0] pick);
    gated = value & {{12{pick[1]}}, {12{pick[0]}}};
  endfunction

  // three addends in carry-save form, then one carry-propagate adder
  function automatic logic [23:0] sum_of_three(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic [23:0] majority;
    majority = (a & b) | (a & c) | (b & c);
    sum_of_three = (a ^ b ^ c) + (majority << 1);
  endfunction

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d2_lane_en <= d1_lane_en;
    d2_lane <= d1_lane;
    d2_row <= d1_row;
    d2_span <= d1_span;
    d2_pass_start <= d1_pass_start;
    d2_pass_end <= d1_pass_end;
    d2_offset <= d1_offset;
    d2_dx <= d1_dx;
    d2_dy <= d1_dy;
    d2_row_valid <= d1_row_valid;
  end

  // the parity feeds twelve select flops per slot, so each slot takes a copy
  (* keep *)
  always_ff @(posedge core_clk) begin
    d2_parity <= d1_parity;
  end

  for (genvar s = 0; s < N; s++) begin : g_d2_parity_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      d2_parity_copy[s] <= d1_parity;
    end
  end

  for (genvar s = 0; s < N; s++) begin : g_stage_span
    logic [23:0]     x_step;
    logic [23:0]     y_step;
    logic [1:0][1:0] x_span;
    logic [1:0][1:0] y_span;
    logic [1:0][2:0] x_lane;
    logic [1:0][2:0] y_lane;
    logic [23:0]     x0;
    logic [23:0]     y0;
    logic [19:0]     x_offset;
    logic [19:0]     y_offset;
    logic            x_carry;
    logic            y_carry;

    assign x_step = 24'(signed'(d1_dx[s]));
    assign y_step = 24'(signed'(d1_dy[s]));
    assign x_span = d1_span_select[s][0];
    assign y_span = d1_span_select[s][1];
    assign x_lane = d1_lane_select[s][0];
    assign y_lane = d1_lane_select[s][1];

    // lane 0 of span s is 8*s steps from the left anchor
    assign x0 = sum_of_three(24'(signed'(d1_sx[s])), gated(x_step << 3, {x_span[1][0], x_span[0][0]}), gated(x_step << 4, {x_span[1][1], x_span[0][1]}));
    assign y0 = sum_of_three(24'(signed'(d1_sy[s])), gated(y_step << 3, {y_span[1][0], y_span[0][0]}), gated(y_step << 4, {y_span[1][1], y_span[0][1]}));
    assign x_offset = 20'(sum_of_three(gated(x_step, {x_lane[1][0], x_lane[0][0]}), gated(x_step << 1, {x_lane[1][1], x_lane[0][1]}), gated(x_step << 2, {x_lane[1][2], x_lane[0][2]})));
    assign y_offset = 20'(sum_of_three(gated(y_step, {y_lane[1][0], y_lane[0][0]}), gated(y_step << 1, {y_lane[1][1], y_lane[0][1]}), gated(y_step << 2, {y_lane[1][2], y_lane[0][2]})));

    // the carry of the low bytes of the lowest lane's coordinate is taken
    // here, so that the next stage adds only the upper 16 bits
    assign x_carry = 1'(({1'b0, x0[7:0]} + {1'b0, x_offset[7:0]}) >> 8);
    assign y_carry = 1'(({1'b0, y0[7:0]} + {1'b0, y_offset[7:0]}) >> 8);

    always_ff @(posedge core_clk) begin
      d2_x0[s] <= x0;
      d2_y0[s] <= y0;
      d2_x_lane[s] <= x_offset[19:8];
      d2_y_lane[s] <= y_offset[19:8];
      d2_x_carry[s] <= x_carry;
      d2_y_carry[s] <= y_carry;
      d2_z[s] <= d1_z_base[s] + {{7{d1_z_sign[s][1]}}, {7{d1_z_sign[s][0]}}, d1_z_span[s]};
    end
  end

  // issue stage 3: lowest lane window
  logic                    d3_valid;
  logic [7:0]              d3_lane_en;
  logic [2:0]              d3_lane;
  logic [4:0]              d3_row;
  logic [1:0]              d3_span;
  logic                    d3_parity;
  logic [N-1:0][5:0][1:0]  d3_set_select;
  logic                    d3_pass_start;
  logic                    d3_pass_end;
  logic [N-1:0][1:0]       d3_offset;
  logic [N-1:0][23:0]      d3_x0;
  logic [N-1:0][23:0]      d3_y0;
  logic [N-1:0][15:0]      d3_column;
  logic [N-1:0][15:0]      d3_row_index;
  logic [N-1:0][16:0]      d3_dx;
  logic [N-1:0][16:0]      d3_dy;
  logic [N-1:0]            d3_row_valid;
  logic [N-1:0][33:0]      d3_z;

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= d2_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    d3_lane_en <= d2_lane_en;
    d3_lane <= d2_lane;
    d3_row <= d2_row;
    d3_span <= d2_span;
    d3_pass_start <= d2_pass_start;
    d3_pass_end <= d2_pass_end;
    d3_offset <= d2_offset;
    d3_x0 <= d2_x0;
    d3_y0 <= d2_y0;
    d3_dx <= d2_dx;
    d3_dy <= d2_dy;
    d3_row_valid <= d2_row_valid;
    d3_z <= d2_z;
  end

  // the control fields keep their own parity register beside the copies
  (* keep *)
  always_ff @(posedge core_clk) begin
    d3_parity <= d2_parity;
  end

  for (genvar s = 0; s < N; s++) begin : g_stage_lane
    always_ff @(posedge core_clk) begin
      d3_column[s] <= d2_x0[s][23:8] + 16'(signed'(d2_x_lane[s])) + 16'(d2_x_carry[s]);
      d3_row_index[s] <= d2_y0[s][23:8] + 16'(signed'(d2_y_lane[s])) + 16'(d2_y_carry[s]);
    end

    // the set fields of each slot take the parity from six pairs of
    // selects: the low and the high column bound, the low and the high row
    // bound, the depth step, and the opacity with the depth test
    for (genvar c = 0; c < 6; c++) begin : g_parity_copy
      (* keep *)
      always_ff @(posedge core_clk) begin
        d3_set_select[s][c] <= {d2_parity_copy[s], !d2_parity_copy[s]};
      end
    end
  end

  // issue registers
  assign pass_release[0] = d3_valid && d3_pass_end && !d3_parity;
  assign pass_release[1] = d3_valid && d3_pass_end && d3_parity;

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      pass_issued <= 1'b0;
    end else begin
      pass_issued <= d3_valid && d3_pass_end;
    end
  end

  // copies of the issue valid, one for each slot's bank reader, one for the
  // store and the collector, and one for the window trunk's first span gate
  for (genvar c = 0; c < LAYERS_PER_PASS + 2; c++) begin : g_issue_valid
    (* keep *)
    always_ff @(posedge core_clk) begin
      issue_valid[c] <= stream_rst_n[0] && d3_valid;
    end
  end

  // control outputs are forced low between issues so that none is unknown
  // after reset
  always_ff @(posedge core_clk) begin
    issue_lane_en <= d3_valid ? d3_lane_en : 8'd0;
    issue_pass_start <= d3_valid && d3_pass_start;
    issue_first_pass <= d3_valid && pass_first[d3_parity];
    issue_last_pass <= d3_valid && pass_last[d3_parity];
    issue_tile_end <= d3_valid && d3_pass_end && pass_last[d3_parity];
    issue_frame_start <= d3_valid && pass_frame_start[d3_parity];
    issue_frame_end <= d3_valid && pass_frame_end[d3_parity];
    issue_address <= d3_valid ? {d3_row, d3_span} : 7'd0;
    issue_half <= d3_valid && d3_parity;
    issue_slot_en <= d3_valid ? pass_slot_en[d3_parity] : '0;
  end

  for (genvar s = 0; s < N; s++) begin : g_issue
    logic signed [16:0] window_row;
    logic signed [16:0] window_next_row;
    logic signed [16:0] row_low;
    logic signed [16:0] row_high;
    logic [15:0]        column_low;
    logic [15:0]        column_high;
    logic [12:0]        set_row_low;
    logic [13:0]        set_row_high;
    logic [15:0]        zx;
    logic [7:0]         alpha;
    logic               test;

    assign column_low = (pass_column_low[1][s] & {16{d3_set_select[s][0][1]}}) | (pass_column_low[0][s] & {16{d3_set_select[s][0][0]}});
    assign column_high = (pass_column_high[1][s] & {16{d3_set_select[s][1][1]}}) | (pass_column_high[0][s] & {16{d3_set_select[s][1][0]}});
    assign set_row_low = (pass_row_low[1][s] & {13{d3_set_select[s][2][1]}}) | (pass_row_low[0][s] & {13{d3_set_select[s][2][0]}});
    assign set_row_high = (pass_row_high[1][s] & {14{d3_set_select[s][3][1]}}) | (pass_row_high[0][s] & {14{d3_set_select[s][3][0]}});
    assign zx = (pass_zx[1][s] & {16{d3_set_select[s][4][1]}}) | (pass_zx[0][s] & {16{d3_set_select[s][4][0]}});
    assign alpha = (pass_alpha[1][s] & {8{d3_set_select[s][5][1]}}) | (pass_alpha[0][s] & {8{d3_set_select[s][5][0]}});
    assign test = (pass_test[1][s] && d3_set_select[s][5][1]) || (pass_test[0][s] && d3_set_select[s][5][0]);

    assign window_row = 17'(signed'(d3_row_index[s]));
    assign window_next_row = window_row + 17'sd1;
    assign row_low = signed'({4'd0, set_row_low});
    assign row_high = 17'(signed'(set_row_high));

    always_ff @(posedge core_clk) begin
      issue_row_ok[s][0] <= d3_valid && d3_row_valid[s] && (window_row >= row_low) && (window_row < row_high);
      issue_row_ok[s][1] <= d3_valid && d3_row_valid[s] && (window_next_row >= row_low) && (window_next_row < row_high);
      issue_row[s] <= d3_row_index[s];
      issue_base[s] <= d3_column[s] - {13'd0, d3_lane} - {14'd0, d3_offset[s]};
      issue_column_low[s] <= column_low;
      issue_column_high[s] <= column_high;
      issue_x0[s] <= d3_x0[s];
      issue_dx[s] <= {{5{d3_dx[s][16]}}, d3_dx[s]};
      issue_y0[s] <= d3_y0[s];
      issue_dy[s] <= {{5{d3_dy[s][16]}}, d3_dy[s]};
      issue_z0[s] <= d3_z[s];
      issue_dz[s] <= zx;
      issue_alpha[s] <= alpha;
      issue_test[s] <= test;
    end
  end

endmodule
