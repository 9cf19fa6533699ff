module anchor_scale (
  input  logic        core_clk,
  input  logic [29:0] coordinate,
  input  logic [18:0] reciprocal,
  output logic [20:0] scaled
);

  localparam int LEVELS = 7;

  // rows left after a level of three-into-two reduction: 20, 14, 10, 7, 5, 4, 3, 2
  function automatic int rows_at(input int level);
    rows_at = 20;
    for (int l = 0; l < level; l++) begin
      rows_at = 2 * (rows_at / 3) + rows_at % 3;
    end
  endfunction

  // each row r[k]*Xc is taken as {~b[29], b[28:0]} - 2^29, so no row needs
  // sign extension, and one constant row adds up the -2^29 terms
  localparam logic [47:0] SIGN_CORRECTION = 48'(-(64'd1 << 29) * ((64'd1 << 19) - 64'd1));

  logic [29:0] coordinate_stage;
  logic [18:0] reciprocal_stage;

  always_ff @(posedge core_clk) begin
    coordinate_stage <= coordinate;
    reciprocal_stage <= reciprocal;
  end

  // partial product rows
  logic [LEVELS:0][19:0][47:0] tree;

  for (genvar k = 0; k < 19; k++) begin : g_row
    logic [29:0] picked;

    assign picked = reciprocal_stage[k] ? coordinate_stage : 30'd0;
    assign tree[0][k] = 48'({~picked[29], picked[28:0]}) << k;
  end

  assign tree[0][19] = SIGN_CORRECTION;

  // carry-save reduction, three rows into two at each level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = rows_at(level) / 3;
    localparam int LEFT = rows_at(level) - 3 * GROUPS;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [47:0] a;
      logic [47:0] b;
      logic [47:0] c;

      assign a = tree[level][3*g];
      assign b = tree[level][3*g+1];
      assign c = tree[level][3*g+2];
      assign tree[level+1][2*g] = a ^ b ^ c;
      assign tree[level+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 0; r < LEFT; r++) begin : g_pass
      assign tree[level+1][2*GROUPS+r] = tree[level][3*GROUPS+r];
    end

    for (genvar r = rows_at(level + 1); r < 20; r++) begin : g_unused
      assign tree[level+1][r] = 48'd0;
    end
  end

  logic [47:0] sum_stage;
  logic [47:0] carry_stage;

  always_ff @(posedge core_clk) begin
    sum_stage <= tree[LEVELS][0];
    carry_stage <= tree[LEVELS][1];
  end

  // final add, shift and clamp
  logic signed [22:0] shifted;

  assign shifted = 23'(signed'(sum_stage + carry_stage) >>> 25);

  always_ff @(posedge core_clk) begin
    if (shifted > 23'sd1048575) begin
      scaled <= 21'h0fffff;
    end else if (shifted < -23'sd1048576) begin
      scaled <= 21'h100000;
    end else begin
      scaled <= shifted[20:0];
    end
  end

endmodule
