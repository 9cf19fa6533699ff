module tile_footprint (
  input  logic [1:0][1:0][3:0][1:0][1:0] offset,
  input  logic [1:0][4:0][31:0]     window,
  output logic [1:0][1:0][31:0]     texel
);

  // each half byte of the footprint selects on its own copy of the offset
  for (genvar r = 0; r < 2; r++) begin : g_row
    for (genvar side = 0; side < 2; side++) begin : g_side
      for (genvar c = 0; c < 4; c++) begin : g_channel
        for (genvar h = 0; h < 2; h++) begin : g_half
          logic [2:0]      column;
          logic [4:0][3:0] nibble;

          for (genvar e = 0; e < 5; e++) begin : g_entry
            assign nibble[e] = window[r][e][8*c+4*h +: 4];
          end

          assign column = {1'b0, offset[r][side][c][h]} + 3'(side);
          assign texel[r][side][8*c+4*h +: 4] = nibble[column];
        end
      end
    end
  end

endmodule
