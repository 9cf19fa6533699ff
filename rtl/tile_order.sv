module tile_order #(
  parameter int ITEMS = 3,
  parameter int INDEX = 2
) (
  input  logic [ITEMS-1:0][ITEMS-1:0] swap,
  output logic [ITEMS-1:0][ITEMS-1:0] pick
);

  logic [ITEMS*ITEMS-1:0] allowed;
  logic [INDEX-1:0]       position [ITEMS];

  assign allowed = swap;

  // each item enters on top of the stack and sinks while swap allows;
  // mixed test flags are not a total order, so this is not a sort
  always_comb begin
    logic sinking;
    for (int p = 0; p < ITEMS; p++) begin
      position[p] = '0;
    end
    for (int k = 1; k < ITEMS; k++) begin
      sinking = 1'b1;
      for (int p = ITEMS - 1; p >= 1; p--) begin
        if (p <= k && sinking && allowed[k * ITEMS + int'(position[p-1])]) begin
          position[p] = position[p-1];
        end else if (p <= k && sinking) begin
          position[p] = INDEX'(k);
          sinking = 1'b0;
        end
      end
      if (sinking) begin
        position[0] = INDEX'(k);
      end
    end
  end

  // one-hot selects, pick[p][j] for item j at place p
  for (genvar p = 0; p < ITEMS; p++) begin : g_position
    for (genvar j = 0; j < ITEMS; j++) begin : g_item
      assign pick[p][j] = position[p] == INDEX'(j);
    end
  end

endmodule
