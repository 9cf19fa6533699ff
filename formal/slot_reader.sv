module slot_reader_copies (
  input  logic core_clk
);

  // the selects of a level come from different rotation copies, so they
  // agree one clock after the rotation copies do
  logic [1:0] edges = 2'd0;

  always_ff @(posedge core_clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_parity
    copy_check #(.WIDTH(4), .COPIES(4)) u_rotate_copies (
      .clock    (core_clk),
      .original (slot_reader.rotate_2[p][0]),
      .copies   (slot_reader.rotate_2[p])
    );

    settled_copy_check #(.WIDTH(4), .COPIES(4)) u_rotate_settled (
      .settled  (edges != 2'd0),
      .original (slot_reader.rotate_2[p][0]),
      .copies   (slot_reader.rotate_2[p])
    );

    settled_copy_check #(.WIDTH(2), .COPIES(17)) u_eight_copies (
      .settled  (edges == 2'd2),
      .original (slot_reader.shift_eight[p][0]),
      .copies   (slot_reader.shift_eight[p])
    );

    settled_copy_check #(.WIDTH(2), .COPIES(16)) u_four_copies (
      .settled  (edges == 2'd2),
      .original (slot_reader.shift_four[p][0]),
      .copies   (slot_reader.shift_four[p])
    );

    settled_copy_check #(.WIDTH(2), .COPIES(14)) u_two_copies (
      .settled  (edges == 2'd2),
      .original (slot_reader.shift_two[p][0]),
      .copies   (slot_reader.shift_two[p])
    );

    settled_copy_check #(.WIDTH(2), .COPIES(13)) u_one_copies (
      .settled  (edges == 2'd2),
      .original (slot_reader.shift_one[p][0]),
      .copies   (slot_reader.shift_one[p])
    );

    for (genvar r = 0; r < 2; r++) begin : g_row
      for (genvar k = 0; k < 12; k++) begin : g_texel
        copy_check #(.WIDTH(1), .COPIES(2)) u_pick_copies (
          .clock    (core_clk),
          .original (slot_reader.pick_3[p][r][k][0]),
          .copies   (slot_reader.pick_3[p][r][k])
        );
      end
    end
  end

endmodule

bind slot_reader slot_reader_copies u_copies (.core_clk (core_clk));
