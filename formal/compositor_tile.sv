bind compositor_tile copy_check #(.WIDTH(1), .COPIES(3)) u_first_pass_copies (
  .clock    (feed_clock),
  .original (first_pass_q[0]),
  .copies   (first_pass_q)
);

bind compositor_tile copy_check #(.WIDTH(3), .COPIES(4)) u_lane_copies_0 (
  .clock    (feed_clock),
  .original (g_slot[0].lane_q[0]),
  .copies   (g_slot[0].lane_q)
);

bind compositor_tile copy_check #(.WIDTH(3), .COPIES(4)) u_lane_copies_1 (
  .clock    (feed_clock),
  .original (g_slot[0].lane_q[0]),
  .copies   (g_slot[1].lane_q)
);

bind tile_layer copy_check #(.WIDTH(5), .COPIES(8)) u_weight_x_copies (
  .clock    (clock),
  .original (weight_x_q[0]),
  .copies   (weight_x_q)
);

bind tile_layer copy_check #(.WIDTH(5), .COPIES(4)) u_weight_y_copies (
  .clock    (clock),
  .original (weight_y_row[0]),
  .copies   (weight_y_row)
);

bind tile_layer copy_check #(.WIDTH(8), .COPIES(4)) u_opacity_copies (
  .clock    (clock),
  .original (opacity[0]),
  .copies   (opacity)
);

bind tile_layer copy_check #(.WIDTH(1), .COPIES(4)) u_step_sign_copies (
  .clock    (clock),
  .original (step_sign[0]),
  .copies   (step_sign)
);

bind tile_layer copy_check #(.WIDTH(2), .COPIES(32)) u_offset_copies (
  .clock    (clock),
  .original (g_footprint_stage.offset_q[0]),
  .copies   (g_footprint_stage.offset_q)
);
