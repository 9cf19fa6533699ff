module span_sequencer_copies #(
  parameter int N = 2
) (
  input  logic core_clk
);

  copy_check #(.WIDTH(1), .COPIES(N + 2)) u_issue_valid_copies (
    .clock    (core_clk),
    .original (span_sequencer.issue_valid[0]),
    .copies   (span_sequencer.issue_valid)
  );

  copy_check #(.WIDTH(1), .COPIES(N)) u_parity_copies (
    .clock    (core_clk),
    .original (span_sequencer.d2_parity),
    .copies   (span_sequencer.d2_parity_copy)
  );

  for (genvar s = 0; s < N; s++) begin : g_slot
    copy_check #(.WIDTH(4), .COPIES(5)) u_step_whole_copies (
      .clock    (span_sequencer.s0_clock),
      .original (span_sequencer.s0_x_step_whole[s][0]),
      .copies   (span_sequencer.s0_x_step_whole[s])
    );

    copy_check #(.WIDTH(2), .COPIES(6)) u_set_select_copies (
      .clock    (core_clk),
      .original (span_sequencer.d3_set_select[s][0]),
      .copies   (span_sequencer.d3_set_select[s])
    );

    copy_check #(.WIDTH(1), .COPIES(2)) u_z_sign_copies (
      .clock    (core_clk),
      .original (span_sequencer.d1_z_sign[s][0]),
      .copies   (span_sequencer.d1_z_sign[s])
    );
  end

endmodule

bind span_sequencer span_sequencer_copies #(.N(N)) u_copies (.core_clk (core_clk));

module pass_loader_copies (
  input  logic core_clk
);

  copy_check #(.WIDTH(1), .COPIES(4)) u_constant_sign_copies (
    .clock    (pass_loader.operand_clock),
    .original (pass_loader.constant[31]),
    .copies   (pass_loader.constant_sign)
  );

  for (genvar l = 0; l < 4; l++) begin : g_layer
    for (genvar v = 0; v < 4; v++) begin : g_value
      copy_check #(.WIDTH(1), .COPIES(4)) u_operand_select_copies (
        .clock    (core_clk),
        .original (pass_loader.operand_select[l][v][0]),
        .copies   (pass_loader.operand_select[l][v])
      );
    end
  end

endmodule

bind pass_loader pass_loader_copies u_copies (.core_clk (core_clk));
