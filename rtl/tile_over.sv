module tile_over (
  input  logic             clock,
  input  logic [39:0]      lower,
  input  logic [39:0]      upper,
  input  logic [7:0][7:0]  upper_alpha,
  output logic [39:0]      result
);

  logic [7:0][7:0]  transparency;
  logic [3:0][17:0] product;
  logic [3:0][17:0] product_q;
  logic [39:0]      upper_q;
  logic [39:0]      blended;

  // multiplies, with the div255 rounding constant in the tree. upper_alpha
  // holds eight copies of upper[39:32], and each channel multiplies the low
  // and high halves of its lower value on a copy of its own.
  assign transparency = ~upper_alpha;

  for (genvar c = 0; c < 4; c++) begin : g_multiply
    assign product[c] = lower[10*c +: 5] * transparency[2*c]
                      + ((lower[10*c+5 +: 5] * transparency[2*c+1]) << 5)
                      + 18'd128;
  end

  always_ff @(posedge clock) begin
    product_q <= product;
    upper_q <= upper;
  end

  // div255 of q is q[17:8] plus the carries of q[7:0] + q[17:8],
  // added to the upper item in one sum and saturated
  for (genvar c = 0; c < 4; c++) begin : g_add
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] fold;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0] sum;

    assign fold = {3'd0, product_q[c][7:0]} + {1'd0, product_q[c][17:8]};
    assign sum = {1'd0, upper_q[10*c +: 10]} + {1'd0, product_q[c][17:8]} + {8'd0, fold[10:8]};
    assign blended[10*c +: 10] = sum[10] ? 10'h3ff : sum[9:0];
  end

  always_ff @(posedge clock) begin
    result <= blended;
  end

endmodule
