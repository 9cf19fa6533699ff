module slot_reader (
  input  logic                   core_clk,
  input  logic                   stream_rst_n,
  input  logic                   scan_en,
  input  logic                   issue_valid,
  input  logic                   issue_pass_start,
  input  logic                   issue_half,
  input  logic                   issue_slot_en,
  input  logic [1:0]             issue_row_ok,
  input  logic [5:0]             issue_row,
  input  logic [15:0]            issue_base,
  input  logic [15:0]            issue_column_low,
  input  logic [15:0]            issue_column_high,
  input  logic [7:0]             bank_write_valid,
  input  logic [7:0][7:0]        bank_write_address,
  input  logic [7:0][127:0]      bank_write_data,
  output logic [7:0]             bank_write_take,
  output logic [1:0][11:0][31:0] window
);

  logic [1:0]                rows_used;
  logic [1:0][4:0]           line;
  logic [3:0][3:0]           word;
  logic                      read_half;
  logic [15:0]               base_1;
  logic [15:0]               low_1;
  logic [15:0]               high_1;
  logic [1:0]                rows_1;
  logic                      swap_1;
  logic [8:0]                low_part_2;
  logic [8:0]                high_part_2;
  logic [7:0]                low_upper_2;
  logic [7:0]                high_upper_2;
  logic [7:0]                base_upper_2;
  logic [16:0]               low_gap;
  logic [16:0]               high_gap;
  logic [1:0]                rows_2;
  logic [1:0][3:0][3:0]      rotate_2;
  logic                      swap_2;
  logic [3:0]                keep_first;
  logic [3:0]                keep_end;
  logic [1:0][16:0][1:0]     shift_eight;
  logic [1:0][15:0][1:0]     shift_four;
  logic [1:0][13:0][1:0]     shift_two;
  logic [1:0][12:0][1:0]     shift_one;
  logic [1:0][1:0][11:0][1:0] pick_3;
  logic [7:0][127:0]         kept_word;
  logic [1:0][15:0][31:0]    vector;
  logic [1:0][15:0][31:0]    by_eight;
  logic [1:0][14:0][31:0]    by_four;
  logic [1:0][12:0][31:0]    by_two;
  logic [1:0][11:0][31:0]    by_one;

  function automatic logic [3:0] clamp_gap(input logic [16:0] gap);
    if (gap[16]) begin
      return 4'd0;
    end else if (gap[15:0] >= 16'd12) begin
      return 4'd12;
    end else begin
      return gap[3:0];
    end
  endfunction

  // bank addresses of the window, where an odd window row puts row Y0 + 1
  // in the even banks
  assign rows_used = issue_row_ok & {2{issue_slot_en}};
  assign line[0] = issue_row[5:1] + {4'd0, issue_row[0]};
  assign line[1] = issue_row[5:1];

  for (genvar c = 0; c < 4; c++) begin : g_word
    assign word[c] = issue_base[5:2] + {2'd0, 2'(c) - issue_base[3:2]};
  end

  // shuffle controls, three stages to the kept words
  always_ff @(posedge core_clk) begin
    read_half <= issue_half;
    base_1 <= issue_base;
    low_1 <= issue_column_low;
    high_1 <= issue_column_high;
    rows_1 <= rows_used;
    swap_1 <= issue_row[0];
  end

  // one rotation amount per parity and per quarter of each level's select
  // copies. The scan flops tie SI to D until the chains are stitched, so
  // each select flop is two loads.
  for (genvar p = 0; p < 2; p++) begin : g_rotate_copy
    for (genvar c = 0; c < 4; c++) begin : g_quarter
      (* keep *)
      always_ff @(posedge core_clk) begin
        rotate_2[p][c] <= base_1[3:0];
      end
    end
  end

  // kept columns as a range of aligned texels, with the subtractions split
  // at bit 8 over two stages so that no stage holds a 17-bit carry
  always_ff @(posedge core_clk) begin
    low_part_2 <= {1'b0, low_1[7:0]} - {1'b0, base_1[7:0]};
    high_part_2 <= {1'b0, high_1[7:0]} - {1'b0, base_1[7:0]};
    low_upper_2 <= low_1[15:8];
    high_upper_2 <= high_1[15:8];
    base_upper_2 <= base_1[15:8];
    rows_2 <= rows_1;
    swap_2 <= swap_1;
  end

  assign low_gap = {{low_upper_2[7], low_upper_2} - {base_upper_2[7], base_upper_2} - {8'd0, low_part_2[8]}, low_part_2[7:0]};
  assign high_gap = {{high_upper_2[7], high_upper_2} - {base_upper_2[7], base_upper_2} - {8'd0, high_part_2[8]}, high_part_2[7:0]};
  assign keep_first = clamp_gap(low_gap);
  assign keep_end = clamp_gap(high_gap);

  // selects are separate registers per parity, and the shift and stay
  // selects of a level are not derived from one another, so that every
  // level maps to a single and-or cell per bit. A level's selects are copied
  // so that each copy drives at most 31 of its texels' bits, which leaves
  // the 32nd load for the scan chain. Copy c of a level drives bits 31c to
  // 31c + 30 of the level counted texel by texel.
  for (genvar p = 0; p < 2; p++) begin : g_select
    for (genvar c = 0; c < 17; c++) begin : g_eight
      (* keep *)
      always_ff @(posedge core_clk) begin
        shift_eight[p][c] <= {rotate_2[p][4*c/17][3], !rotate_2[p][4*c/17][3]};
      end
    end
    for (genvar c = 0; c < 16; c++) begin : g_four
      (* keep *)
      always_ff @(posedge core_clk) begin
        shift_four[p][c] <= {rotate_2[p][4*c/16][2], !rotate_2[p][4*c/16][2]};
      end
    end
    for (genvar c = 0; c < 14; c++) begin : g_two
      (* keep *)
      always_ff @(posedge core_clk) begin
        shift_two[p][c] <= {rotate_2[p][4*c/14][1], !rotate_2[p][4*c/14][1]};
      end
    end
    for (genvar c = 0; c < 13; c++) begin : g_one
      (* keep *)
      always_ff @(posedge core_clk) begin
        shift_one[p][c] <= {rotate_2[p][4*c/13][0], !rotate_2[p][4*c/13][0]};
      end
    end

    // a pick per half texel
    for (genvar r = 0; r < 2; r++) begin : g_row
      for (genvar k = 0; k < 12; k++) begin : g_texel
        for (genvar h = 0; h < 2; h++) begin : g_half
          (* keep *)
          always_ff @(posedge core_clk) begin
            pick_3[p][r][k][h] <= rows_2[r] & ((swap_2 ^ 1'(r)) == 1'(p)) & (4'(k) >= keep_first) & (4'(k) < keep_end);
          end
        end
      end
    end
  end

  // banks, 4*parity + column
  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar c = 0; c < 4; c++) begin : g_column
      bank_port u_port (
        .core_clk      (core_clk),
        .stream_rst_n  (stream_rst_n),
        .scan_en       (scan_en),
        .read_needed   (issue_valid & rows_used[p ^ issue_row[0]]),
        .clear         (issue_valid & issue_pass_start),
        .read_address  ({line[p], word[c][3:2]}),
        .read_half     (read_half),
        .write_valid   (bank_write_valid[4*p+c]),
        .write_address (bank_write_address[4*p+c]),
        .write_data    (bank_write_data[4*p+c]),
        .write_take    (bank_write_take[4*p+c]),
        .kept_word     (kept_word[4*p+c])
      );
    end
  end

  // rotation of each parity's 16 texels by base mod 16
  for (genvar p = 0; p < 2; p++) begin : g_rotate
    assign vector[p] = {kept_word[4*p+3], kept_word[4*p+2], kept_word[4*p+1], kept_word[4*p]};

    for (genvar j = 0; j < 16; j++) begin : g_eight
      for (genvar b = 0; b < 32; b++) begin : g_bit
        localparam int C = (32 * j + b) / 31;
        assign by_eight[p][j][b] = (vector[p][(j+8)%16][b] & shift_eight[p][C][1]) | (vector[p][j][b] & shift_eight[p][C][0]);
      end
    end

    for (genvar j = 0; j < 15; j++) begin : g_four
      for (genvar b = 0; b < 32; b++) begin : g_bit
        localparam int C = (32 * j + b) / 31;
        assign by_four[p][j][b] = (by_eight[p][(j+4)%16][b] & shift_four[p][C][1]) | (by_eight[p][j][b] & shift_four[p][C][0]);
      end
    end

    for (genvar j = 0; j < 13; j++) begin : g_two
      for (genvar b = 0; b < 32; b++) begin : g_bit
        localparam int C = (32 * j + b) / 31;
        assign by_two[p][j][b] = (by_four[p][j+2][b] & shift_two[p][C][1]) | (by_four[p][j][b] & shift_two[p][C][0]);
      end
    end

    for (genvar j = 0; j < 12; j++) begin : g_one
      for (genvar b = 0; b < 32; b++) begin : g_bit
        localparam int C = (32 * j + b) / 31;
        assign by_one[p][j][b] = (by_two[p][j+1][b] & shift_one[p][C][1]) | (by_two[p][j][b] & shift_one[p][C][0]);
      end
    end
  end

  // row swap by the parity of the window row, and clear outside the layer and the band
  for (genvar r = 0; r < 2; r++) begin : g_window_row
    for (genvar k = 0; k < 12; k++) begin : g_window_texel
      assign window[r][k] = (by_one[0][k] & {{16{pick_3[0][r][k][1]}}, {16{pick_3[0][r][k][0]}}}) | (by_one[1][k] & {{16{pick_3[1][r][k][1]}}, {16{pick_3[1][r][k][0]}}});
    end
  end

endmodule
