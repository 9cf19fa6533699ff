module tile_depth (
  input  logic signed [33:0] z0,
  input  logic signed [34:0] step,
  output logic [15:0]        depth
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] z;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               above;

  assign z = 35'(z0) + step;

  // clamp z >>> 8 to the unorm range
  assign above = z[33:24] != 10'd0;
  assign depth = z[34] ? 16'd0 : above ? 16'hffff : z[23:8];

endmodule
