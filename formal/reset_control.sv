bind reset_control copy_check #(.WIDTH(1), .COPIES(STREAM_RESETS)) u_stream_reset_copies (
  .clock    (core_clk),
  .original (stream_rst_n[0]),
  .copies   (stream_rst_n)
);
