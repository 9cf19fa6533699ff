module anchor_scale (
  input  logic        core_clk,
  input  logic [29:0] coordinate,
  input  logic [18:0] reciprocal,
  output logic [20:0] scaled
);

  localparam int LEVELS = 6;

  // rows left after a level of three-into-two reduction: 19, 13, 9, 6, 4, 3, 2
  function automatic int rows_at(input int level);
    rows_at = 19;
    for (int l = 0; l < level; l++) begin
      rows_at = 2 * (rows_at / 3) + rows_at % 3;
    end
  endfunction

  // each stage register has two copies: the coordinate one per half of the
  // rows, the reciprocal one per half of the coordinate bits; keep on each
  // copy's block stops synthesis from merging the equal copies
  logic [1:0][29:0] coordinate_stage;
  logic [1:0][18:0] reciprocal_stage;

  for (genvar c = 0; c < 2; c++) begin : g_stage
    (* keep *)
    always_ff @(posedge core_clk) begin
      coordinate_stage[c] <= coordinate;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      reciprocal_stage[c] <= reciprocal;
    end
  end

  // partial product rows. each row r[k]*Xc is taken as {~b[29], b[28:0]} - 2^29,
  // so no row needs sign extension; the -2^29 terms add up to 2^29 modulo
  // 2^48, which row 0 takes in its bits 30 and 29
  logic [LEVELS:0][18:0][47:0] tree;

  for (genvar k = 0; k < 19; k++) begin : g_row
    logic [29:0] picked;

    for (genvar j = 0; j < 30; j++) begin : g_bit
      assign picked[j] = reciprocal_stage[j/15][k] && coordinate_stage[k/10][j];
    end

    if (k == 0) begin : g_first
      assign tree[0][k] = 48'({~picked[29], picked[29], picked[28:0]});
    end else begin : g_other
      assign tree[0][k] = 48'({~picked[29], picked[28:0]}) << k;
    end
  end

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

    for (genvar r = rows_at(level + 1); r < 19; r++) begin : g_unused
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
