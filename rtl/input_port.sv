module input_port (
  input  logic         fabric_clk,
  input  logic         fabric_stream_rst_n,
  input  logic         fabric_input_open,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         in_ready,
  output logic         write_valid,
  output logic [511:0] write_data,
  input  logic         write_ready,
  input  logic [6:0]   write_count
);

  // the fifo and the skid buffer together hold 66 beats
  localparam logic [7:0] READY_LIMIT = 8'd65;

  logic         pin_valid;
  logic [511:0] pin_data;
  logic         skid_valid_0;
  logic         skid_valid_1;
  logic         skid_valid_0_next;
  logic         skid_valid_1_next;
  logic [34:0]  skid_valid_1_copy;
  logic [511:0] skid_data_0;
  logic [511:0] skid_data_1;
  logic         skid_load_0;
  logic         skid_load_1;
  logic         skid_clock_0;
  logic         skid_clock_1;
  logic         write_taken;
  logic [7:0]   held;

  // pin registers
  always_ff @(posedge fabric_clk) begin
    if (!fabric_stream_rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge fabric_clk) begin
    pin_data <= in_data;
  end

  // skid buffer, the fifo writes from its head
  assign write_valid = skid_valid_0;
  assign write_data = skid_data_0;
  assign write_taken = skid_valid_0 && write_ready;

  always_comb begin
    if (!fabric_stream_rst_n) begin
      skid_valid_0_next = 1'b0;
      skid_valid_1_next = 1'b0;
    end else if (write_taken) begin
      skid_valid_0_next = skid_valid_1 || pin_valid;
      skid_valid_1_next = skid_valid_1 && pin_valid;
    end else begin
      skid_valid_0_next = skid_valid_0 || pin_valid;
      skid_valid_1_next = skid_valid_1 || (skid_valid_0 && pin_valid);
    end
  end

  always_ff @(posedge fabric_clk) begin
    skid_valid_0 <= skid_valid_0_next;
  end

  (* keep *)
  always_ff @(posedge fabric_clk) begin
    skid_valid_1 <= skid_valid_1_next;
  end

  // skid_valid_1 picks the source of every head bit, two loads a bit, so
  // each 15 bits of the head take their own copy of it
  for (genvar c = 0; c < 35; c++) begin : g_skid_copy
    (* keep *)
    always_ff @(posedge fabric_clk) begin
      skid_valid_1_copy[c] <= skid_valid_1_next;
    end
  end

  assign skid_load_0 = pin_valid ? (!skid_valid_0 || write_taken) : (write_taken && skid_valid_1);
  assign skid_load_1 = pin_valid && skid_valid_0 && (skid_valid_1 == write_taken);

  clock_gate u_skid_gate_0 (
    .clock       (fabric_clk),
    .enable      (skid_load_0),
    .test_enable (scan_en),
    .gated_clock (skid_clock_0)
  );

  clock_gate u_skid_gate_1 (
    .clock       (fabric_clk),
    .enable      (skid_load_1),
    .test_enable (scan_en),
    .gated_clock (skid_clock_1)
  );

  always_ff @(posedge skid_clock_0) begin
    for (int b = 0; b < 512; b++) begin
      skid_data_0[b] <= skid_valid_1_copy[b / 15] ? skid_data_1[b] : pin_data[b];
    end
  end

  always_ff @(posedge skid_clock_1) begin
    skid_data_1 <= pin_data;
  end

  // in_ready keeps room for the beat at the pins and the one after it. The
  // fifo count lags the reads by the crossing, so the estimate errs towards
  // full and never overruns the skid buffer.
  assign held = {1'b0, write_count} + {7'd0, skid_valid_0} + {7'd0, skid_valid_1} + {7'd0, pin_valid} + {7'd0, in_ready};

  always_ff @(posedge fabric_clk) begin
    if (!fabric_input_open) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= (held <= READY_LIMIT);
    end
  end

  skid_overflow: assert property (@(posedge fabric_clk) disable iff (!fabric_stream_rst_n) !(pin_valid && skid_valid_1 && !write_taken));

endmodule
