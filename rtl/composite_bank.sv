module composite_bank (
  input  logic        clock,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [55:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [55:0] read_data
);

  logic [63:0] read_word;
  logic [7:0]  unused_read_bits;

  // the top byte of the macro is left unwritten
  fakeregfile_128x64 u_regfile (
    .wclk      (clock),
    .rclk      (clock),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  ({8'd0, write_data}),
    .wmask_in  ({8'd0, {56{1'b1}}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .rdata_out (read_word)
  );

  assign read_data = read_word[55:0];
  assign unused_read_bits = read_word[63:56];

endmodule
