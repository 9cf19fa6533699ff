module slot_reader_copies (
  input  logic core_clk
);

  for (genvar p = 0; p < 2; p++) begin : g_parity
    copy_check #(.WIDTH(4), .COPIES(4)) u_rotate_copies (
      .clock    (core_clk),
      .original (slot_reader.rotate_2[p][0]),
      .copies   (slot_reader.rotate_2[p])
    );
  end

endmodule

bind slot_reader slot_reader_copies u_copies (.core_clk (core_clk));
