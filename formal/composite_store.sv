bind composite_store copy_check #(.WIDTH(3), .COPIES(1)) u_issue_read_copies (
  .clock    (core_clk),
  .original (issue_read_delay[4:2]),
  .copies   (issue_read_upper)
);
