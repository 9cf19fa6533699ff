module lane_prefix (
  input  logic [1:0][7:0] x_fraction,
  input  logic [4:0][7:0] x_step_fraction,
  input  logic [4:0][3:0] x_step_whole,
  input  logic [7:0]      y_fraction,
  input  logic [3:0][7:0] y_step_fraction,
  input  logic            y_step_zero,
  input  logic            y_step_back,
  output logic [7:1][5:0] distance,
  output logic [6:0]      same_row,
  output logic            shrinking
);

  // lane i's integer column minus i moves by whole - 1 + carry(i) per lane,
  // always in one direction, so distance(i) = |X0(i) - i - X0(0)| is lane i
  // times the step magnitude plus or minus the carries out of the fraction.
  // the lanes share out copies of the stage registers, which keeps each under
  // 32 loads: the step fraction and the whole step have one for lanes 1 and
  // 2, one for 3 and 4 and one each for 5, 6 and 7, and the fraction one per
  // half
  logic [4:0]        shrink;
  logic [4:0][2:0]   magnitude;
  logic [7:1][2:0]   x_carry;
  logic [7:0]        y_parity;

  for (genvar c = 0; c < 5; c++) begin : g_whole
    logic signed [3:0] whole;

    assign whole = signed'(x_step_whole[c]);
    assign shrink[c] = whole < 4'sd1;
    assign magnitude[c] = shrink[c] ? 3'(4'sd1 - whole) : 3'(whole - 4'sd1);
  end

  assign shrinking = shrink[0];

  // carries out of the lane fractions
  for (genvar i = 1; i < 8; i++) begin : g_carry
    localparam int FRACTION_COPY = (i < 5) ? (i - 1) / 2 : i - 3;

    assign x_carry[i] = 3'((32'(x_fraction[i/4]) + i * 32'(x_step_fraction[FRACTION_COPY])) >> 8);
  end

  for (genvar i = 0; i < 8; i++) begin : g_parity
    assign y_parity[i] = 1'((32'(y_fraction) + i * 32'(y_step_fraction[i/2])) >> 8);
  end

  for (genvar i = 1; i < 8; i++) begin : g_distance
    localparam int WHOLE_COPY = (i < 5) ? (i - 1) / 2 : i - 3;

    logic [5:0] steps;

    assign steps = 6'(i * 32'(magnitude[WHOLE_COPY]));
    assign distance[i] = shrink[WHOLE_COPY] ? steps - {3'd0, x_carry[i]} : steps + {3'd0, x_carry[i]};
  end

  for (genvar l = 0; l < 7; l++) begin : g_row
    logic carry;

    assign carry = y_parity[l+1] ^ y_parity[l];
    assign same_row[l] = (y_step_zero && !carry) || (y_step_back && carry);
  end

endmodule
