module tile_over #(
  parameter logic [11:0] CUTS = 12'h820
) (
  input  logic        clock,
  input  logic [39:0] lower,
  input  logic [39:0] upper,
  output logic [39:0] result
);

  logic [3:0][17:0] partial [11] /* verilator split_var */;
  logic [3:0][17:0] carry [11] /* verilator split_var */;
  logic [39:0]      lower_line [11] /* verilator split_var */;
  logic [39:0]      upper_line [11] /* verilator split_var */;
  logic [3:0][26:0] folded;
  logic [3:0][26:0] folded_carry;
  logic [3:0][26:0] total;
  logic [3:0][26:0] total_carry;
  logic [39:0]      blended;

  // the div255 rounding constant starts the accumulation
  assign partial[0] = {4{18'd128}};
  assign carry[0] = '0;
  assign lower_line[0] = lower;
  assign upper_line[0] = upper;

  // one carry-save level per row of the multiply, so that a cut needs no
  // carry chain. The partial sum never reaches 2^18, so neither vector does.
  // The row of bit i of the lower value is the transparency shifted by i.
  for (genvar i = 0; i < 10; i++) begin : g_row
    logic [7:0]       transparency;
    logic [3:0][17:0] sum;
    logic [3:0][17:0] next_carry;

    assign transparency = ~upper_line[i][39:32];

    // the products stand in a module of their own, so that synthesis cannot
    // copy them into the adders and load the registers with every copy
    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [7:0]  product;
      logic [17:0] row;

      tile_product u_product (
        .bit_value    (lower_line[i][10*c+i]),
        .transparency (transparency),
        .product      (product)
      );

      assign row = 18'(product) << i;
      assign sum[c] = partial[i][c] ^ carry[i][c] ^ row;
      assign next_carry[c] = ((partial[i][c] & carry[i][c]) | (partial[i][c] & row) | (carry[i][c] & row)) << 1;
    end

    if (CUTS[i]) begin : g_cut
      logic [3:0][17:0] partial_q;
      logic [3:0][17:0] carry_q;
      logic [39:0]      lower_q;
      logic [39:0]      upper_q;

      always_ff @(posedge clock) begin
        partial_q <= sum;
        carry_q <= next_carry;
        lower_q <= lower_line[i];
        upper_q <= upper_line[i];
      end

      assign partial[i+1] = partial_q;
      assign carry[i+1] = carry_q;
      assign lower_line[i+1] = lower_q;
      assign upper_line[i+1] = upper_q;
    end else begin : g_through
      assign partial[i+1] = sum;
      assign carry[i+1] = next_carry;
      assign lower_line[i+1] = lower_line[i];
      assign upper_line[i+1] = upper_line[i];
    end
  end

  // with q = x*t + 128, div255 is (257*q) >> 16, so the upper value joins
  // q + (q << 8) 16 bits up: five terms in three carry-save levels
  for (genvar c = 0; c < 4; c++) begin : g_fold
    logic [26:0] upper_term;
    logic [26:0] partial_high;
    logic [26:0] partial_low;
    logic [26:0] carry_high;
    logic [26:0] carry_low;
    logic [26:0] first_sum;
    logic [26:0] first_carry;
    logic [26:0] second_sum;
    logic [26:0] second_carry;

    assign upper_term = {1'b0, upper_line[10][10*c +: 10], 16'd0};
    assign partial_high = {1'b0, partial[10][c], 8'd0};
    assign partial_low = {9'd0, partial[10][c]};
    assign carry_high = {1'b0, carry[10][c], 8'd0};
    assign carry_low = {9'd0, carry[10][c]};

    assign first_sum = upper_term ^ partial_high ^ partial_low;
    assign first_carry = ((upper_term & partial_high) | (upper_term & partial_low) | (partial_high & partial_low)) << 1;
    assign second_sum = first_sum ^ first_carry ^ carry_high;
    assign second_carry = ((first_sum & first_carry) | (first_sum & carry_high) | (first_carry & carry_high)) << 1;
    assign folded[c] = second_sum ^ second_carry ^ carry_low;
    assign folded_carry[c] = ((second_sum & second_carry) | (second_sum & carry_low) | (second_carry & carry_low)) << 1;
  end

  if (CUTS[10]) begin : g_fold_cut
    logic [3:0][26:0] folded_q;
    logic [3:0][26:0] folded_carry_q;

    always_ff @(posedge clock) begin
      folded_q <= folded;
      folded_carry_q <= folded_carry;
    end

    assign total = folded_q;
    assign total_carry = folded_carry_q;
  end else begin : g_fold_through
    assign total = folded;
    assign total_carry = folded_carry;
  end

  // one carry chain and the saturation
  for (genvar c = 0; c < 4; c++) begin : g_saturate
    /* verilator lint_off UNUSEDSIGNAL */
    logic [26:0] channel;
    /* verilator lint_on UNUSEDSIGNAL */

    assign channel = total[c] + total_carry[c];
    assign blended[10*c +: 10] = channel[26] ? 10'h3ff : channel[25:16];
  end

  if (CUTS[11]) begin : g_result
    always_ff @(posedge clock) begin
      result <= blended;
    end
  end else begin : g_result_now
    assign result = blended;
  end

endmodule
