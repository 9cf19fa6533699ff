bind packet_decoder copy_check #(.WIDTH(1), .COPIES(35)) u_spare_valid_copies (
  .clock    (core_clk),
  .original (spare_valid),
  .copies   (spare_valid_copy)
);

bind packet_decoder copy_check #(.WIDTH(1), .COPIES(N + 4)) u_pass_index_copies (
  .clock    (core_clk),
  .original (pass_index),
  .copies   (pass_index_copy)
);

bind packet_decoder copy_check #(.WIDTH(2), .COPIES(2)) u_slot_index_copies (
  .clock    (core_clk),
  .original (slot_index),
  .copies   ({beat_slot_copy, select_slot})
);

bind packet_decoder copy_check #(.WIDTH(6), .COPIES(N)) u_row_copies (
  .clock    (core_clk),
  .original (row),
  .copies   (beat_row)
);

bind packet_decoder copy_check #(.WIDTH(2), .COPIES(N)) u_segment_copies (
  .clock    (core_clk),
  .original (segment),
  .copies   (beat_segment)
);

bind packet_decoder copy_check #(.WIDTH(1), .COPIES(1)) u_pass_state_copies (
  .clock    (core_clk),
  .original (state == PASS),
  .copies   (pass_state_copy)
);
