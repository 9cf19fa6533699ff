module bank_reader #(
  parameter int LAYERS_PER_PASS = 2
) (
  input  logic                                        core_clk,
  input  logic [LAYERS_PER_PASS-1:0]                  stream_rst_n,
  input  logic                                        scan_en,
  input  logic [LAYERS_PER_PASS-1:0]                  issue_valid,
  input  logic                                        issue_pass_start,
  input  logic                                        issue_half,
  input  logic [LAYERS_PER_PASS-1:0]                  issue_slot_en,
  input  logic [LAYERS_PER_PASS-1:0][1:0]             issue_row_ok,
  // the band is 64 rows, so only the row mod 64 addresses it
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LAYERS_PER_PASS-1:0][15:0]            issue_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LAYERS_PER_PASS-1:0][15:0]            issue_base,
  input  logic [LAYERS_PER_PASS-1:0][15:0]            issue_column_low,
  input  logic [LAYERS_PER_PASS-1:0][15:0]            issue_column_high,
  input  logic [8*LAYERS_PER_PASS-1:0]                bank_write_valid,
  input  logic [8*LAYERS_PER_PASS-1:0][7:0]           bank_write_address,
  input  logic [8*LAYERS_PER_PASS-1:0][127:0]         bank_write_data,
  output logic [8*LAYERS_PER_PASS-1:0]                bank_write_take,
  output logic [LAYERS_PER_PASS-1:0][1:0][11:0][31:0] window
);

  for (genvar s = 0; s < LAYERS_PER_PASS; s++) begin : g_slot
    slot_reader u_slot (
      .core_clk           (core_clk),
      .stream_rst_n       (stream_rst_n[s]),
      .scan_en            (scan_en),
      .issue_valid        (issue_valid[s]),
      .issue_pass_start   (issue_pass_start),
      .issue_half         (issue_half),
      .issue_slot_en      (issue_slot_en[s]),
      .issue_row_ok       (issue_row_ok[s]),
      .issue_row          (issue_row[s][5:0]),
      .issue_base         (issue_base[s]),
      .issue_column_low   (issue_column_low[s]),
      .issue_column_high  (issue_column_high[s]),
      .bank_write_valid   (bank_write_valid[8*s +: 8]),
      .bank_write_address (bank_write_address[8*s +: 8]),
      .bank_write_data    (bank_write_data[8*s +: 8]),
      .bank_write_take    (bank_write_take[8*s +: 8]),
      .window             (window[s])
    );
  end

endmodule
