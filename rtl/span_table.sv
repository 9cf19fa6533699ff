module span_table #(
  parameter int LAYERS_PER_PASS = 2
) (
  input  logic [LAYERS_PER_PASS-1:0][1:0][7:1][5:0] distance,
  input  logic [LAYERS_PER_PASS-1:0][6:0]           same_row,
  input  logic [LAYERS_PER_PASS-1:0]                shrinking,
  input  logic [LAYERS_PER_PASS-1:0][1:0]           active,
  output logic [7:0][3:0]                           next_lane,
  output logic [LAYERS_PER_PASS-1:0][6:0][1:0]      offset
);

  localparam int N = LAYERS_PER_PASS;

  // each distance comes in two copies: a lane takes copy 0 against the lanes
  // below 4 and copy 1 against the others
  logic [N-1:0][1:0][7:0][5:0] prefix;

  for (genvar s = 0; s < N; s++) begin : g_prefix
    for (genvar c = 0; c < 2; c++) begin : g_copy
      assign prefix[s][c] = {distance[s][c], 6'd0};
    end
  end

  // fits[j][i]: lane i can share the window of lowest lane j in every slot
  logic [7:0][7:0] fits;

  for (genvar j = 0; j < 8; j++) begin : g_low
    for (genvar i = 0; i < 8; i++) begin : g_lane
      if (i > j) begin : g_above
        logic [N-1:0] slot_fits;

        for (genvar s = 0; s < N; s++) begin : g_slot
          logic [5:0] gap;

          assign gap = prefix[s][j/4][i] - prefix[s][i/4][j];
          assign slot_fits[s] = !active[s][i/6] || ((gap < 6'd4) && (&same_row[s][i-1:j]));
        end

        assign fits[j][i] = &slot_fits;
      end else begin : g_below
        assign fits[j][i] = 1'b1;
      end
    end
  end

  // first lane above j that does not fit, 8 when the span is done
  for (genvar j = 0; j < 8; j++) begin : g_next
    always_comb begin
      next_lane[j] = 4'd8;
      for (int i = 7; i > j; i--) begin
        if (!fits[j][i]) begin
          next_lane[j] = 4'(i);
        end
      end
    end
  end

  // window offset of lane j when the span shrinks: min(3, distance to lane 7)
  for (genvar s = 0; s < N; s++) begin : g_offset
    for (genvar j = 0; j < 7; j++) begin : g_low
      logic [5:0] gap;

      assign gap = prefix[s][j/4][7] - prefix[s][1][j];
      assign offset[s][j] = !shrinking[s] ? 2'd0 : (gap > 6'd3) ? 2'd3 : gap[1:0];
    end
  end

endmodule
