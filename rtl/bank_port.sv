module bank_port (
  input  logic         core_clk,
  input  logic         stream_rst_n,
  input  logic         scan_en,
  input  logic         read_needed,
  input  logic         clear,
  input  logic [6:0]   read_address,
  input  logic         read_half,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  output logic         write_take,
  output logic [127:0] kept_word
);

  logic         kept_valid;
  logic [6:0]   kept_address;
  logic         hit;
  logic         read;
  logic         reading;
  logic         read_done;
  logic [127:0] read_data;
  logic         kept_clock;

  // read only a word that is not kept
  assign hit = kept_valid & ~clear & (kept_address == read_address);
  assign read = read_needed & ~hit;

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      kept_valid <= 1'b0;
      reading <= 1'b0;
      read_done <= 1'b0;
    end else begin
      kept_valid <= read | (kept_valid & ~clear);
      reading <= read;
      read_done <= reading;
    end
  end

  // the tag doubles as the read address at the macro
  always_ff @(posedge core_clk) begin
    if (read) begin
      kept_address <= read_address;
    end
  end

  // a read wins the port
  assign write_take = write_valid & ~reading;

  layer_bank u_bank (
    .clock        (core_clk),
    .chip_enable  (reading | write_valid),
    .write_enable (write_take),
    .address      (reading ? {read_half, kept_address} : write_address),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  // kept word
  clock_gate u_kept_gate (
    .clock       (core_clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clock (kept_clock)
  );

  always_ff @(posedge kept_clock) begin
    kept_word <= read_data;
  end

endmodule
