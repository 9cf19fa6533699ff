module tile_footprint (
  input  logic [1:0]            offset,
  input  logic [1:0][4:0][31:0] window,
  output logic [1:0][1:0][31:0] texel
);

  logic [2:0] left;
  logic [2:0] right;

  assign left = {1'b0, offset};
  assign right = left + 3'd1;

  for (genvar r = 0; r < 2; r++) begin : g_row
    assign texel[r][0] = window[r][left];
    assign texel[r][1] = window[r][right];
  end

endmodule
