module reciprocal (
  input  logic        core_clk,
  input  logic [16:0] divisor,
  output logic [18:0] quotient
);

  localparam int DIGITS = 9;

  logic [DIGITS-1:0][16:0] divisor_stage;
  logic [DIGITS-1:0][18:0] triple_stage;
  logic [DIGITS-1:0][16:0] remainder_stage;
  logic [DIGITS-1:0][18:0] quotient_stage;

  // 2^33 / 2^15 is the only quotient that needs bit 18, so the first stage
  // settles it and leaves 2^15 as the partial remainder for every larger divisor
  always_ff @(posedge core_clk) begin
    divisor_stage[0] <= divisor;
    triple_stage[0] <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
    remainder_stage[0] <= (divisor == 17'h08000) ? 17'd0 : 17'h08000;
    quotient_stage[0] <= {divisor == 17'h08000, 18'd0};
  end

  // radix-4 restoring steps
  for (genvar k = 1; k <= DIGITS; k++) begin : g_digit
    logic [18:0] shifted;
    logic [1:0]  digit;

    // the bits above 16 of a difference that is kept are zero
    /* verilator lint_off UNUSEDSIGNAL */
    logic [19:0] minus_one;
    logic [19:0] minus_two;
    logic [19:0] minus_three;
    /* verilator lint_on UNUSEDSIGNAL */

    assign shifted = {remainder_stage[k-1], 2'b00};
    assign minus_one = {1'b0, shifted} - {3'b000, divisor_stage[k-1]};
    assign minus_two = {1'b0, shifted} - {2'b00, divisor_stage[k-1], 1'b0};
    assign minus_three = {1'b0, shifted} - {1'b0, triple_stage[k-1]};
    assign digit = minus_one[19] ? 2'd0 : minus_two[19] ? 2'd1 : minus_three[19] ? 2'd2 : 2'd3;

    if (k < DIGITS) begin : g_remainder
      logic [3:0]  pick;
      logic [16:0] remainder_next;

      // the multiples grow, so the first difference that stays positive from
      // the top picks the remainder straight from the borrows
      assign pick[3] = !minus_three[19];
      assign pick[2] = minus_three[19] && !minus_two[19];
      assign pick[1] = minus_two[19] && !minus_one[19];
      assign pick[0] = minus_one[19];
      assign remainder_next = (minus_three[16:0] & {17{pick[3]}}) | (minus_two[16:0] & {17{pick[2]}}) | (minus_one[16:0] & {17{pick[1]}}) | (shifted[16:0] & {17{pick[0]}});

      always_ff @(posedge core_clk) begin
        quotient_stage[k] <= quotient_stage[k-1] | ({17'd0, digit} << (2 * (DIGITS - k)));
        divisor_stage[k] <= divisor_stage[k-1];
        triple_stage[k] <= triple_stage[k-1];
        remainder_stage[k] <= remainder_next;
      end
    end else begin : g_last
      // the last digit leaves unregistered, each multiplier takes its own copy
      assign quotient = quotient_stage[k-1] | {17'd0, digit};
    end
  end

endmodule
