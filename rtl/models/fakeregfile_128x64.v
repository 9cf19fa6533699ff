module fakeregfile_128x64 (
  input              wclk,
  input              rclk,
  input      [6:0]   waddr_in,
  input      [6:0]   raddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in,
  input              wen_in,
  input              ren_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:127];

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // a read of the address written on the same edge returns the old word
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
