module window_trunk_copies #(
  parameter int N = 2
) (
  input  logic core_clk
);

  logic [6:0] tile_valid;

  copy_check #(.WIDTH(1), .COPIES(2 * N + 1)) u_window_enable_copies (
    .clock    (core_clk),
    .original (window_trunk.valid_delay[3]),
    .copies   ({window_trunk.window_enable, window_trunk.span_enable})
  );

  copy_check #(.WIDTH(1), .COPIES(8 * N + 8)) u_launch_enable_copies (
    .clock    (core_clk),
    .original (window_trunk.valid_delay[4]),
    .copies   ({window_trunk.texel_enable, window_trunk.launch_enable})
  );

  // every tile's feed valid against tile 0's
  for (genvar i = 1; i < 8; i++) begin : g_tile_valid
    assign tile_valid[i-1] = window_trunk.g_tile[i].launch_valid;
  end

  copy_check #(.WIDTH(1), .COPIES(7)) u_launch_valid_copies (
    .clock    (core_clk),
    .original (window_trunk.g_tile[0].launch_valid),
    .copies   (tile_valid)
  );

endmodule

bind window_trunk window_trunk_copies #(.N(N)) u_copies (.core_clk (core_clk));
