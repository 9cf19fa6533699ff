`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD_NS = 0.943;
  localparam real FABRIC_PERIOD_NS = 1.111;
  localparam real FABRIC_PHASE_NS = 0.377;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 200;
  localparam int CORE_CYCLE_LIMIT = 20000;
  localparam int REPORT_LIMIT = 8;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_FEED_LINES = 8192;
  localparam int FEED_BITS = 1040;
  localparam int N = 2;

  // control fields at the top of a feed line
  localparam int RESET_BIT = FEED_BITS - 2;
  localparam int LANE_TOP = FEED_BITS - 3;
  localparam int VALID_BIT = FEED_BITS - 6;
  localparam int FIRST_PASS_BIT = FEED_BITS - 8;

  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic top_core_rst_n = 1'b0;
  logic top_fabric_rst_n = 1'b0;

  string stream_case;
  string feed_case;
  int top_faults = 0;
  int tile_faults = 0;

  task automatic top_fault(input string text);
    top_faults++;
    if (top_faults <= REPORT_LIMIT)
      $display("FAULT at %0.3f ns: compositor %s", $realtime, text);
  endtask

  task automatic tile_fault(input string text);
    tile_faults++;
    if (tile_faults <= REPORT_LIMIT)
      $display("FAULT at %0.3f ns: compositor_tile %s", $realtime, text);
  endtask

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin
    #(FABRIC_PHASE_NS);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;
    end
  end

  // compositor
  logic in_valid = 1'b0;
  logic [511:0] in_data = 'x;
  logic in_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_ready = 1'b0;
  logic [39:0] top_scan_out;

  compositor top (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (top_core_rst_n),
    .fabric_rst_n (top_fabric_rst_n),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .out_valid    (out_valid),
    .out_data     (out_data),
    .out_ready    (out_ready),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     (top_scan_out)
  );

  logic [511:0] stream [MAX_BEATS];
  logic [31:0] stream_counts [2];
  int beats;
  int words;
  int beats_sent = 0;
  int words_taken = 0;
  int core_cycle = 0;
  int fabric_cycle = 0;
  bit top_done = 1'b0;
  int done_cycle = 0;

  // resets, each domain held for its own cycles
  always @(negedge fabric_clk) begin
    fabric_cycle <= fabric_cycle + 1;
    if (fabric_cycle == RESET_CYCLES)
      top_fabric_rst_n <= 1'b1;
  end

  always @(negedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle == RESET_CYCLES)
      top_core_rst_n <= 1'b1;
  end

  // input stream, a gap every seventh cycle and unknown data outside a beat
  logic in_taken;

  always @(posedge fabric_clk) begin
    in_taken <= in_valid === 1'b1 && in_ready === 1'b1;
  end

  int next_beat;

  always @(negedge fabric_clk) begin
    next_beat = beats_sent + int'(in_taken);
    beats_sent <= next_beat;
    if (top_fabric_rst_n && next_beat < beats && fabric_cycle % 7 != 6) begin
      in_valid <= 1'b1;
      in_data <= stream[next_beat];
    end else begin
      in_valid <= 1'b0;
      in_data <= 'x;
    end
  end

  // output stream, out_ready low one cycle in five
  always @(posedge core_clk) begin
    if (out_valid === 1'b1 && out_ready === 1'b1)
      words_taken <= words_taken + 1;
  end

  always @(negedge core_clk) begin
    out_ready <= core_cycle % 5 != 4;
  end

  // checks after reset
  always @(negedge fabric_clk) begin
    if (top_fabric_rst_n && top_core_rst_n && $isunknown(in_ready))
      top_fault($sformatf("in_ready is %b", in_ready));
  end

  always @(negedge core_clk) begin
    if (top_fabric_rst_n && top_core_rst_n) begin
      if ($isunknown(out_valid))
        top_fault($sformatf("out_valid is %b", out_valid));
      else if (out_valid && $isunknown(out_data))
        top_fault($sformatf("out_data has unknown bits %h", out_data));
    end
  end

  // compositor_tile
  logic [FEED_BITS-1:0] feed = 'x;
  logic feed_pad;
  logic tile_rst_n;
  logic [2:0] lane_id;
  logic feed_valid;
  logic feed_lane_en;
  logic feed_first_pass;
  logic [N-1:0] feed_slot_en;
  logic [N-1:0][23:0] feed_x0;
  logic [N-1:0][21:0] feed_dx;
  logic [N-1:0][23:0] feed_y0;
  logic [N-1:0][21:0] feed_dy;
  logic [N-1:0][33:0] feed_z0;
  logic [N-1:0][15:0] feed_dz;
  logic [N-1:0][15:0] feed_base;
  logic [N-1:0][7:0] feed_alpha;
  logic [N-1:0] feed_test;
  logic [N-1:0][1:0][4:0][31:0] feed_texel;
  logic [55:0] feed_comp;
  logic result_valid;
  logic result_we;
  logic [55:0] result_comp;
  logic [3:0] tile_scan_out;

  assign {feed_pad, tile_rst_n, lane_id, feed_valid, feed_lane_en, feed_first_pass, feed_slot_en,
          feed_x0, feed_dx, feed_y0, feed_dy, feed_z0, feed_dz, feed_base, feed_alpha, feed_test,
          feed_texel, feed_comp} = feed;

  compositor_tile tile (
    .core_clk        (core_clk),
    .core_rst_n      (tile_rst_n),
    .lane_id         (lane_id),
    .feed_valid      (feed_valid),
    .feed_lane_en    (feed_lane_en),
    .feed_first_pass (feed_first_pass),
    .feed_slot_en    (feed_slot_en),
    .feed_x0         (feed_x0),
    .feed_dx         (feed_dx),
    .feed_y0         (feed_y0),
    .feed_dy         (feed_dy),
    .feed_z0         (feed_z0),
    .feed_dz         (feed_dz),
    .feed_base       (feed_base),
    .feed_alpha      (feed_alpha),
    .feed_test       (feed_test),
    .feed_texel      (feed_texel),
    .feed_comp       (feed_comp),
    .result_valid    (result_valid),
    .result_we       (result_we),
    .result_comp     (result_comp),
    .scan_en         (1'b0),
    .scan_in         (4'd0),
    .scan_out        (tile_scan_out)
  );

  logic [FEED_BITS-1:0] feed_lines [MAX_FEED_LINES];
  logic [31:0] feed_count [1];
  int feed_total;
  int feed_line = 0;
  bit tile_reset_seen = 1'b0;
  bit tile_done = 1'b0;

  // the case's lines follow a reset of the bench's own. While feed_valid is low
  // the feed is unknown, and so is feed_comp on a first pass.
  logic [FEED_BITS-1:0] line;

  always @(negedge core_clk) begin
    if (core_cycle < RESET_CYCLES) begin
      feed <= 'x;
      feed[RESET_BIT] <= 1'b0;
      feed[LANE_TOP -: 3] <= 3'd5;
      feed[VALID_BIT] <= 1'b0;
    end else if (feed_line < feed_total) begin
      line = feed_lines[feed_line];
      if (!line[VALID_BIT])
        line[VALID_BIT-1 : 0] = 'x;
      else if (line[FIRST_PASS_BIT])
        line[55:0] = 'x;
      feed <= line;
      feed_line <= feed_line + 1;
    end else begin
      feed[VALID_BIT] <= 1'b0;
      feed[VALID_BIT-1 : 0] <= 'x;
      tile_done <= 1'b1;
    end
  end

  always @(negedge core_clk) begin
    if (tile_rst_n === 1'b0)
      tile_reset_seen <= 1'b1;
    if (tile_reset_seen) begin
      // each signal is tested alone, since $isunknown of a concatenation is always 1 in Icarus 13
      if ($isunknown(result_valid) || $isunknown(result_we))
        tile_fault($sformatf("result_valid is %b, result_we %b", result_valid, result_we));
      else if (result_valid && $isunknown(result_comp))
        tile_fault($sformatf("result_comp has unknown bits %h", result_comp));
    end
  end

  // case files
  initial begin
    if (!$value$plusargs("stream=%s", stream_case))
      stream_case = "small";
    if (!$value$plusargs("feed=%s", feed_case))
      feed_case = "tile_random";

    stream_counts[0] = '0;
    stream_counts[1] = '0;
    $readmemh({"tests/cases/", stream_case, ".count.hex"}, stream_counts);
    beats = int'(stream_counts[0]);
    words = int'(stream_counts[1]);
    if (beats < 1 || beats > MAX_BEATS || words < 1) begin
      $display("FOUR_STATE FAIL: case %s has %0d beats and %0d words", stream_case, beats, words);
      $finish;
    end
    $readmemh({"tests/cases/", stream_case, ".stream.hex"}, stream, 0, beats - 1);

    feed_count[0] = '0;
    $readmemh({"tests/cases/", feed_case, ".count.hex"}, feed_count);
    feed_total = int'(feed_count[0]);
    if (feed_total < 1 || feed_total > MAX_FEED_LINES) begin
      $display("FOUR_STATE FAIL: case %s has %0d feed lines", feed_case, feed_total);
      $finish;
    end
    $readmemh({"tests/cases/", feed_case, ".feed.hex"}, feed_lines, 0, feed_total - 1);
    $display("compositor: case %s, %0d beats, %0d words", stream_case, beats, words);
    $display("compositor_tile: case %s, %0d feed lines", feed_case, feed_total);
  end

  // end of run, some idle cycles after both streams
  always @(negedge core_clk) begin
    if (!top_done && words_taken >= words)
      top_done <= 1'b1;
    if (!(top_done && tile_done))
      done_cycle <= core_cycle;
    if (core_cycle == done_cycle + SETTLE_CYCLES || core_cycle >= CORE_CYCLE_LIMIT) begin
      $display("compositor: %0d of %0d beats sent, %0d of %0d words taken in %0d core cycles, %0d faults",
               beats_sent, beats, words_taken, words, core_cycle, top_faults);
      $display("compositor_tile: %0d of %0d feed lines, %0d faults", feed_line, feed_total, tile_faults);
      if (!top_done)
        $display("FOUR_STATE FAIL: the compositor's stream did not finish within %0d core cycles", CORE_CYCLE_LIMIT);
      if (top_faults > 0 || tile_faults > 0)
        $display("FOUR_STATE FAIL: unknown values on control outputs or valid data");
      if (top_done && top_faults == 0 && tile_faults == 0)
        $display("FOUR_STATE PASS");
      $finish;
    end
  end

endmodule
