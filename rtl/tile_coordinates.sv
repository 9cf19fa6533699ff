module tile_coordinates (
  input  logic [1:0][2:0] lane_id,
  input  logic [9:0] x0,
  input  logic [9:0] dx,
  input  logic [7:0] y0,
  input  logic [7:0] dy,
  input  logic [1:0] base,
  output logic [1:0] offset,
  output logic [4:0] weight_x,
  output logic [4:0] weight_y
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0] x;
  logic [7:0] y;
  /* verilator lint_on UNUSEDSIGNAL */

  // only the low coordinate bits are kept: the issue holds the offset to 0..3,
  // so modulo 4 is exact, and the row arrives with the window
  assign x = x0
           + (lane_id[0][0] ? dx : 10'd0)
           + (lane_id[0][1] ? dx << 1 : 10'd0)
           + (lane_id[0][2] ? dx << 2 : 10'd0);

  // y takes the second copy of the lane number
  assign y = y0
           + (lane_id[1][0] ? dy : 8'd0)
           + (lane_id[1][1] ? dy << 1 : 8'd0)
           + (lane_id[1][2] ? dy << 2 : 8'd0);

  assign offset = x[9:8] - base - lane_id[0][1:0];
  assign weight_x = x[7:3];
  assign weight_y = y[7:3];

endmodule
