module compositor_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int N = 2;
  localparam int LATENCY = 12;
  localparam int MAX_CYCLES = 8192;
  localparam int FEED_BITS = 1040;
  localparam int RESULT_BITS = 60;
  localparam int REPORT_LIMIT = 8;

  // control fields at the top of a feed line
  localparam int RESET_BIT = FEED_BITS - 2;
  localparam int LANE_TOP = FEED_BITS - 3;
  localparam int VALID_BIT = FEED_BITS - 6;

  logic core_clk = 1'b0;
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  // one feed line, unpacked into the tile's inputs
  logic [FEED_BITS-1:0] feed = '0;
  logic feed_pad;
  logic core_rst_n;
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

  assign {feed_pad, core_rst_n, lane_id, feed_valid, feed_lane_en, feed_first_pass, feed_slot_en,
          feed_x0, feed_dx, feed_y0, feed_dy, feed_z0, feed_dz, feed_base, feed_alpha, feed_test,
          feed_texel, feed_comp} = feed;

  logic result_valid;
  logic result_we;
  logic [55:0] result_comp;

  compositor_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lane_id(lane_id),
    .feed_valid(feed_valid),
    .feed_lane_en(feed_lane_en),
    .feed_first_pass(feed_first_pass),
    .feed_slot_en(feed_slot_en),
    .feed_x0(feed_x0),
    .feed_dx(feed_dx),
    .feed_y0(feed_y0),
    .feed_dy(feed_dy),
    .feed_z0(feed_z0),
    .feed_dz(feed_dz),
    .feed_base(feed_base),
    .feed_alpha(feed_alpha),
    .feed_test(feed_test),
    .feed_texel(feed_texel),
    .feed_comp(feed_comp),
    .result_valid(result_valid),
    .result_we(result_we),
    .result_comp(result_comp),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [FEED_BITS-1:0] feed_lines [MAX_CYCLES];
  logic [RESULT_BITS-1:0] result_lines [MAX_CYCLES];
  logic [31:0] count_line [1];

  string test_name;
  string case_name;
  real period_ns = 0.943;
  int cycles = 0;
  bit setup_done = 1'b0;
  bit failed = 1'b0;

  function automatic bit file_exists(input string path);
    int handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // the time step still completes after $finish, so other processes may
  // run once more and must not print a verdict.
  task automatic fail(input string reason);
    if (!failed)
      $display("BENCH FAIL %s: %s", test_name, reason);
    failed = 1'b1;
    $finish;
  endtask

  function automatic string composite_text(input logic [55:0] value);
    return $sformatf("rgba %0d %0d %0d %0d depth %0d", value[9:0], value[19:10], value[29:20], value[39:30], value[55:40]);
  endfunction

  // run selection and case files
  initial begin
    string feed_path;
    string result_path;
    string count_path;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "tile_random";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    $display("test %s, core_clk %0.3f ns", test_name, period_ns);
    case (test_name)
      "tile_random", "tile_directed": case_name = test_name;
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (period_ns < 0.1 || period_ns > 100.0)
      fail($sformatf("core period %f ns is not usable", period_ns));

    feed_path = {"tests/cases/", case_name, ".feed.hex"};
    result_path = {"tests/cases/", case_name, ".result.hex"};
    count_path = {"tests/cases/", case_name, ".count.hex"};
    if (!failed && (!file_exists(feed_path) || !file_exists(result_path) || !file_exists(count_path)))
      fail($sformatf("case %s is missing one of its files under tests/cases", case_name));
    if (!failed) begin
      count_line[0] = '0;
      $readmemh(count_path, count_line);
      cycles = int'(count_line[0]);
      if (cycles < LATENCY || cycles > MAX_CYCLES)
        fail($sformatf("case %s has %0d cycles, outside %0d to %0d", case_name, cycles, LATENCY, MAX_CYCLES));
    end
    if (!failed) begin
      $readmemh(feed_path, feed_lines);
      $readmemh(result_path, result_lines);
      $display("case %s: %0d cycles", case_name, cycles);
    end
    setup_done = !failed;
  end

  // clock
  initial begin
    real low_ns;

    wait (setup_done);
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(period_ns - low_ns) core_clk = 1'b0;
    end
  end

  // watchdog
  initial begin
    wait (setup_done);
    #(period_ns * (cycles + 4 * LATENCY + 100));
    fail("watchdog: the run did not finish");
  end

  // feed line n goes out on the falling edge before the rising edge that
  // samples it. the output registers, the twelfth stage, take its result
  // eleven rising edges later, and the next falling edge compares it.
  initial begin
    logic [RESULT_BITS-1:0] expected;
    int first_judged;
    int mismatches;
    int judged;
    int compared;
    int line;
    bit bad;

    wait (setup_done);
    first_judged = -1;
    mismatches = 0;
    judged = 0;
    compared = 0;
    for (int n = 0; n < cycles && first_judged < 0; n++)
      if (!feed_lines[n][RESET_BIT])
        first_judged = n;
    if (first_judged < 0) begin
      fail("the feed never asserts core_rst_n, so no result can be judged");
      first_judged = cycles;
    end
    if (first_judged > 0)
      $display("results of lines 0 to %0d come before the first reset and are not judged", first_judged - 1);

    for (int cycle = 0; cycle < cycles + LATENCY; cycle++) begin
      @(negedge core_clk);
      line = cycle - LATENCY;

      // result of the line sampled eleven rising edges ago
      if (line >= first_judged && line < cycles) begin
        expected = result_lines[line];
        bad = result_valid !== expected[57] || result_we !== expected[56]
              || (expected[58] && result_comp !== expected[55:0]);
        judged++;
        compared += int'(expected[58]);
        if (bad) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT) begin
            $display("mismatch at line %0d (cycle %0d): lane %0d, valid %b, lane_en %b, first_pass %b, slot_en %b, rst_n %b",
                     line, cycle, feed_lines[line][LANE_TOP -: 3], feed_lines[line][VALID_BIT],
                     feed_lines[line][VALID_BIT - 1], feed_lines[line][VALID_BIT - 2],
                     feed_lines[line][VALID_BIT - 3 -: N], feed_lines[line][RESET_BIT]);
            $display("  expected valid %b we %b%s", expected[57], expected[56],
                     expected[58] ? {" ", composite_text(expected[55:0])} : string'(""));
            $display("  got      valid %b we %b %s", result_valid, result_we, composite_text(result_comp));
          end
        end
      end

      if (cycle < cycles)
        feed = feed_lines[cycle];
    end

    $display("%0d results judged, %0d of them with the composite, %0d mismatches", judged, compared, mismatches);
    if (mismatches > 0)
      fail($sformatf("%0d of %0d results differ, the first is shown above", mismatches, judged));
    if (compared == 0)
      fail("no composite was compared");
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
