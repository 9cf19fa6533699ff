module band_writer_copies #(
  parameter int N = 2
) (
  input  logic core_clk
);

  for (genvar bank = 0; bank < 8 * N; bank++) begin : g_bank
    copy_check #(.WIDTH(1), .COPIES(10)) u_second_valid_copies (
      .clock    (core_clk),
      .original (band_writer.second_valid[bank]),
      .copies   (band_writer.g_queue[bank].second_valid_copy)
    );
  end

  copy_check #(.WIDTH(1), .COPIES(N)) u_write_half_copies (
    .clock    (core_clk),
    .original (band_writer.write_half),
    .copies   (band_writer.write_half_copy)
  );

endmodule

bind band_writer band_writer_copies #(.N(N)) u_copies (.core_clk (core_clk));
