module input_fifo #(
  parameter int STREAM_RESETS = 1
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     fabric_clk,
  input  logic                     fabric_rst_n,
  output logic [STREAM_RESETS-1:0] stream_rst_n,
  output logic                     fabric_stream_rst_n,
  output logic                     fabric_input_open,
  input  logic                     write_valid,
  input  logic [511:0]             write_data,
  output logic                     write_ready,
  output logic [6:0]               write_count,
  output logic                     read_valid,
  output logic [511:0]             read_data,
  input  logic                     read_ready
);

  logic       write_enable;
  logic [6:0] write_pointer;
  logic [6:0] write_pointer_next;
  logic [6:0] write_gray;
  logic [6:0] read_gray_in_fabric;
  logic [6:0] read_pointer_in_fabric;

  logic       read_enable;
  logic       not_empty;
  logic [6:0] read_pointer;
  logic [6:0] read_pointer_next;
  logic [6:0] read_gray;
  logic [6:0] write_gray_in_core;

  // reset handshake
  reset_control #(
    .STREAM_RESETS (STREAM_RESETS)
  ) u_reset_control (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .stream_rst_n        (stream_rst_n),
    .fabric_stream_rst_n (fabric_stream_rst_n),
    .fabric_input_open   (fabric_input_open)
  );

  // storage, bits 64m+63:64m in bank m
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    fifo_bank u_bank (
      .write_clock   (fabric_clk),
      .write_enable  (write_enable),
      .write_address (write_pointer[5:0]),
      .write_data    (write_data[64*bank+:64]),
      .read_clock    (core_clk),
      .read_enable   (read_enable),
      .read_address  (read_pointer[5:0]),
      .read_data     (read_data[64*bank+:64])
    );
  end

  // write side
  assign write_count = write_pointer - read_pointer_in_fabric;
  assign write_ready = !write_count[6];
  assign write_enable = write_valid && write_ready;
  assign write_pointer_next = write_pointer + 7'd1;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_stream_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  sync_2ff #(.WIDTH(7)) u_read_gray (
    .clock    (fabric_clk),
    .data_in  (read_gray),
    .data_out (read_gray_in_fabric)
  );

  always_ff @(posedge fabric_clk) begin
    if (!fabric_stream_rst_n) begin
      read_pointer_in_fabric <= '0;
    end else begin
      for (int bit_index = 0; bit_index < 7; bit_index++) begin
        read_pointer_in_fabric[bit_index] <= ^(read_gray_in_fabric >> bit_index);
      end
    end
  end

  // read side. The head word is read ahead into the bank outputs, which
  // hold it until the next read enable.
  sync_2ff #(.WIDTH(7)) u_write_gray (
    .clock    (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_in_core)
  );

  assign not_empty = write_gray_in_core != read_gray;
  assign read_enable = not_empty && (!read_valid || read_ready);
  assign read_pointer_next = read_pointer + 7'd1;

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_valid <= 1'b0;
    end else begin
      if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      read_valid <= read_enable || (read_valid && !read_ready);
    end
  end

endmodule
