bind collector copy_check #(.WIDTH(1), .COPIES(17)) u_entry_1_copies (
  .clock    (core_clk),
  .original (entry_valid[1]),
  .copies   (entry_valid_copy[1])
);

bind collector copy_check #(.WIDTH(1), .COPIES(17)) u_entry_2_copies (
  .clock    (core_clk),
  .original (entry_valid[2]),
  .copies   (entry_valid_copy[2])
);
