bind input_port copy_check #(.WIDTH(1), .COPIES(35)) u_skid_valid_copies (
  .clock    (fabric_clk),
  .original (skid_valid_1),
  .copies   (skid_valid_1_copy)
);
