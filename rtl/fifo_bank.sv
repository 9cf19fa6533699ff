module fifo_bank (
  input  logic        write_clock,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clock,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_regfile (
    .wclk      (write_clock),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .rclk      (read_clock),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rdata_out (read_data)
  );

endmodule
