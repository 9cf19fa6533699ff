module tile_compare #(
  parameter int ITEMS = 3
) (
  input  logic [ITEMS-1:0][15:0]      depth,
  input  logic [ITEMS-1:0]            tested,
  output logic [ITEMS-1:0][ITEMS-1:0] swap,
  output logic [15:0]                 nearest
);

  // only pairs j < k are compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ITEMS-1:0][ITEMS-1:0] nearer;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ITEMS-1:0]            pick;
  logic [ITEMS-1:0][15:0]      picked;

  // swap[k][j]: the later item k may pass below the earlier item j
  for (genvar k = 0; k < ITEMS; k++) begin : g_later
    for (genvar j = 0; j < ITEMS; j++) begin : g_earlier
      if (j < k) begin : g_pair
        assign nearer[j][k] = depth[j] < depth[k];
        assign swap[k][j] = tested[k] & tested[j] & nearer[j][k];
      end else begin : g_none
        assign nearer[j][k] = 1'b0;
        assign swap[k][j] = 1'b0;
      end
    end
  end

  // nearest depth, taken from the last of equal minima so one item is picked
  for (genvar m = 0; m < ITEMS; m++) begin : g_pick
    logic [ITEMS-1:0] wins;

    for (genvar i = 0; i < ITEMS; i++) begin : g_other
      if (i < m) begin : g_earlier
        assign wins[i] = ~nearer[i][m];
      end else if (i > m) begin : g_later
        assign wins[i] = nearer[m][i];
      end else begin : g_self
        assign wins[i] = 1'b1;
      end
    end

    assign pick[m] = &wins;
    assign picked[m] = pick[m] ? depth[m] : 16'd0;
  end

  always_comb begin
    nearest = '0;
    for (int m = 0; m < ITEMS; m++) begin
      nearest = nearest | picked[m];
    end
  end

endmodule
