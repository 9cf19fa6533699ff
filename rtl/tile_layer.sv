module tile_layer #(
  parameter bit MERGED = 1'b0,
  parameter int DEPTH_STAGES = 2
) (
  input  logic                  clock,
  input  logic [3:0][2:0]       lane_id,
  input  logic                  enable,
  input  logic [9:0]            x0,
  input  logic [9:0]            dx,
  input  logic [7:0]            y0,
  input  logic [7:0]            dy,
  input  logic signed [33:0]    z0,
  input  logic signed [15:0]    dz,
  input  logic [1:0]            base,
  input  logic [7:0]            alpha,
  input  logic                  test,
  input  logic [1:0][4:0][31:0] window,
  output logic [3:0][15:0]      product,
  output logic [15:0]           depth,
  output logic                  tested
);

  localparam int PRODUCT_STAGE = MERGED ? 4 : 5;

  logic [1:0]            offset;
  logic [4:0]            weight_x;
  logic [4:0]            weight_y;
  logic signed [19:0]    step;
  logic signed [19:0]    dz_extended;
  logic [18:0]           step_q;
  logic [3:0]            step_sign;
  logic signed [34:0]    step_extended;
  logic signed [33:0]    z0_q;
  logic                  enable_q;
  logic                  test_q;
  logic [15:0]           clamped;
  logic [15:0]           depth_q;
  logic                  tested_q;
  logic [1:0][1:0][31:0] footprint;
  logic [1:0][1:0][31:0] footprint_q;
  logic [7:0][4:0]       weight_x_q;
  logic [4:0]            weight_y_q;
  logic [1:0][3:0][7:0]  row;
  logic [1:0][3:0][7:0]  row_q;
  logic [3:0][4:0]       weight_y_row;
  logic [3:0][7:0]       filtered;
  logic [3:0][7:0]       filtered_q;
  logic [7:0]            opacity_line;
  logic [3:0][7:0]       opacity;
  logic [3:0][15:0]      scaled;

  // lane coordinates and depth step
  tile_coordinates u_coordinates (
    .lane_id  (lane_id[1:0]),
    .x0       (x0),
    .dx       (dx),
    .y0       (y0),
    .dy       (dy),
    .base     (base),
    .offset   (offset),
    .weight_x (weight_x),
    .weight_y (weight_y)
  );

  // lane_id is a strap, so lane_id*dz is three gated rows and no multiplier;
  // the low and high halves of each row gate on copies of their own
  assign dz_extended = 20'(dz);

  assign step = {lane_id[3][0] ? dz_extended[19:10] : 10'd0, lane_id[2][0] ? dz_extended[9:0] : 10'd0}
              + (lane_id[2][1] ? dz_extended <<< 1 : 20'sd0)
              + ({lane_id[3][2] ? dz_extended[17:8] : 10'd0, lane_id[2][2] ? dz_extended[7:0] : 8'd0, 2'd0});

  always_ff @(posedge clock) begin
    step_q <= step[18:0];
    z0_q <= z0;
    enable_q <= enable;
    test_q <= test;
  end

  // the sign extends over 16 adder bits, four bits to a copy
  for (genvar c = 0; c < 4; c++) begin : g_step_sign
    (* keep *)
    always_ff @(posedge clock) begin
      step_sign[c] <= step[19];
    end
  end

  assign step_extended = {{4{step_sign[3]}}, {4{step_sign[2]}}, {4{step_sign[1]}}, {4{step_sign[0]}}, step_q[18:0]};

  // lane depth, an empty slot is tested at the far plane
  tile_depth u_depth (
    .z0    (z0_q),
    .step  (step_extended),
    .depth (clamped)
  );

  always_ff @(posedge clock) begin
    depth_q <= enable_q ? clamped : 16'hffff;
    tested_q <= enable_q ? test_q : 1'b1;
  end

  if (DEPTH_STAGES > 2) begin : g_depth_delay
    tile_delay #(
      .WIDTH  (17),
      .STAGES (DEPTH_STAGES - 2)
    ) u_depth_delay (
      .clock   (clock),
      .data    ({tested_q, depth_q}),
      .delayed ({tested, depth})
    );
  end else begin : g_depth_now
    assign depth = depth_q;
    assign tested = tested_q;
  end

  // an empty slot scales its colour by zero opacity
  tile_delay #(
    .WIDTH  (8),
    .STAGES (PRODUCT_STAGE - 2)
  ) u_opacity_delay (
    .clock   (clock),
    .data    (enable ? alpha : 8'd0),
    .delayed (opacity_line)
  );

  // each channel's multiplier takes its own copy of the opacity
  for (genvar c = 0; c < 4; c++) begin : g_opacity_copy
    (* keep *)
    always_ff @(posedge clock) begin
      opacity[c] <= opacity_line;
    end
  end

  // footprint select, with a copy of the x weight for each horizontal lerp
  if (MERGED) begin : g_footprint_merged
    tile_footprint u_footprint (
      .offset ({32{offset}}),
      .window (window),
      .texel  (footprint)
    );

    always_ff @(posedge clock) begin
      footprint_q <= footprint;
      weight_y_q <= weight_y;
    end

    for (genvar c = 0; c < 8; c++) begin : g_weight_copy
      (* keep *)
      always_ff @(posedge clock) begin
        weight_x_q[c] <= weight_x;
      end
    end
  end else begin : g_footprint_stage
    logic [1:0][4:0][31:0] window_q;
    logic [31:0][1:0]      offset_q;
    logic [4:0]            weight_x_window;
    logic [4:0]            weight_y_window;

    always_ff @(posedge clock) begin
      window_q <= window;
      weight_x_window <= weight_x;
      weight_y_window <= weight_y;
    end

    // one offset copy per half byte of the footprint
    for (genvar c = 0; c < 32; c++) begin : g_offset_copy
      (* keep *)
      always_ff @(posedge clock) begin
        offset_q[c] <= offset;
      end
    end

    tile_footprint u_footprint (
      .offset (offset_q),
      .window (window_q),
      .texel  (footprint)
    );

    always_ff @(posedge clock) begin
      footprint_q <= footprint;
      weight_y_q <= weight_y_window;
    end

    for (genvar c = 0; c < 8; c++) begin : g_weight_copy
      (* keep *)
      always_ff @(posedge clock) begin
        weight_x_q[c] <= weight_x_window;
      end
    end
  end

  // horizontal lerp
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_channel
      tile_lerp u_lerp (
        .first  (footprint_q[r][0][8*c +: 8]),
        .second (footprint_q[r][1][8*c +: 8]),
        .weight (weight_x_q[4*r + c]),
        .result (row[r][c])
      );
    end
  end

  always_ff @(posedge clock) begin
    row_q <= row;
  end

  for (genvar c = 0; c < 4; c++) begin : g_weight_y_copy
    (* keep *)
    always_ff @(posedge clock) begin
      weight_y_row[c] <= weight_y_q;
    end
  end

  // vertical lerp
  for (genvar c = 0; c < 4; c++) begin : g_column
    tile_lerp u_lerp (
      .first  (row_q[0][c]),
      .second (row_q[1][c]),
      .weight (weight_y_row[c]),
      .result (filtered[c])
    );
  end

  always_ff @(posedge clock) begin
    filtered_q <= filtered;
  end

  // opacity, rounded in the consumer's stage
  for (genvar c = 0; c < 4; c++) begin : g_scale
    tile_scale u_scale (
      .channel (filtered_q[c]),
      .opacity (opacity[c]),
      .product (scaled[c])
    );
  end

  always_ff @(posedge clock) begin
    product <= scaled;
  end

endmodule
