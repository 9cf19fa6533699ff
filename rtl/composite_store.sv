module composite_store (
  input  logic             core_clk,
  input  logic             stream_rst_n,
  input  logic             scan_en,
  input  logic             issue_valid,
  input  logic             issue_first_pass,
  input  logic [6:0]       issue_address,
  input  logic             drain_read,
  input  logic [6:0]       drain_address,
  input  logic [7:0]       write_enable,
  input  logic [6:0]       write_address,
  input  logic [7:0][55:0] write_data,
  output logic [7:0][55:0] read_data,
  output logic [7:0][55:0] feed_comp
);

  logic       issue_read;
  logic       read_enable;
  logic [6:0] read_address;
  logic [4:1] issue_read_delay;
  logic [4:2] issue_read_upper;

  // drain reads and issue reads never meet, since later passes wait for the drain
  assign issue_read = issue_valid & ~issue_first_pass;

  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      read_enable <= 1'b0;
      issue_read_delay <= '0;
    end else begin
      read_enable <= issue_read | drain_read;
      issue_read_delay <= {issue_read_delay[3:1], issue_read};
    end
  end

  // The tree copies each lane's gates per 24 registers, so every stage's
  // enable has a copy for lanes 4 to 7 to stay under 32 loads. Every copy
  // takes the same next value as its stage.
  (* keep *)
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n) begin
      issue_read_upper <= '0;
    end else begin
      issue_read_upper <= issue_read_delay[3:1];
    end
  end

  always_ff @(posedge core_clk) begin
    read_address <= issue_read ? issue_address : drain_address;
  end

  // one macro per lane
  for (genvar i = 0; i < 8; i++) begin : g_lane
    logic [4:2]  read_valid;
    logic        stage_clock;
    logic        flight_clock;
    logic        feed_clock;
    logic [55:0] stage_word;
    logic [55:0] flight_word;
    logic [55:0] feed_word;

    composite_bank u_bank (
      .clock         (core_clk),
      .write_enable  (write_enable[i]),
      .write_address (write_address),
      .write_data    (write_data[i]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data[i])
    );

    // three stages to the tile's feed, four cycles after the issue
    if (i < 4) begin : g_lower
      assign read_valid = issue_read_delay[4:2];
    end else begin : g_upper
      assign read_valid = issue_read_upper;
    end

    clock_gate u_stage_gate (
      .clock       (core_clk),
      .enable      (read_valid[2]),
      .test_enable (scan_en),
      .gated_clock (stage_clock)
    );

    clock_gate u_flight_gate (
      .clock       (core_clk),
      .enable      (read_valid[3]),
      .test_enable (scan_en),
      .gated_clock (flight_clock)
    );

    clock_gate u_feed_gate (
      .clock       (core_clk),
      .enable      (read_valid[4]),
      .test_enable (scan_en),
      .gated_clock (feed_clock)
    );

    always_ff @(posedge stage_clock) begin
      stage_word <= read_data[i];
    end

    always_ff @(posedge flight_clock) begin
      flight_word <= stage_word;
    end

    always_ff @(posedge feed_clock) begin
      feed_word <= flight_word;
    end

    assign feed_comp[i] = feed_word;
  end

  read_port_shared: assert property (@(posedge core_clk) disable iff (!stream_rst_n) !(issue_read & drain_read));

endmodule
