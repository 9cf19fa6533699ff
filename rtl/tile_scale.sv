module tile_scale (
  input  logic [7:0]  channel,
  input  logic [7:0]  opacity,
  output logic [15:0] product
);

  // the div255 rounding constant rides in the multiplier tree
  assign product = channel * opacity + 16'd128;

endmodule
