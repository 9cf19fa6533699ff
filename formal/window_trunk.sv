module window_trunk_copies #(
  parameter int N = 2
) (
  input  logic core_clk
);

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

endmodule

bind window_trunk window_trunk_copies #(.N(N)) u_copies (.core_clk (core_clk));
