module tile_colour (
  input  logic [3:0][15:0] product,
  output logic [39:0]      colour
);

  logic [3:0][7:0] scaled;

  // finish the opacity div255 and widen each channel to 10 bits
  for (genvar c = 0; c < 4; c++) begin : g_channel
    tile_round u_round (
      .product (product[c]),
      .result  (scaled[c])
    );

    assign colour[10*c +: 10] = {scaled[c], scaled[c][7:6]};
  end

endmodule
