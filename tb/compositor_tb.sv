module compositor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // the sign-off bench builds the design at its defaults, and the three-slot
  // build defines BENCH_LAYERS_PER_PASS
`ifdef BENCH_LAYERS_PER_PASS
  localparam int LAYERS_PER_PASS = `BENCH_LAYERS_PER_PASS;
`else
  localparam int LAYERS_PER_PASS = 2;
`endif

  localparam int MAX_BEATS = 8192;
  localparam int MAX_WORDS = 40960;
  localparam int WORDS_PER_TILE = 128;
  localparam int MAX_TILES = MAX_WORDS / WORDS_PER_TILE;
  localparam real FABRIC_PERIOD_NS = 1.111;
  localparam real FABRIC_PHASE_NS = 0.377;

  // reset timing, in cycles of the named domain
  localparam int RESET_CYCLES = 16;
  localparam int OWN_GRACE_CYCLES = 5;
  localparam int CROSS_GRACE_CYCLES = 10;

  localparam int IDLE_CHECK_CYCLES = 400;
  localparam int PROGRESS_LIMIT = 6000;
  localparam string COUNT_NAMES [4] = '{"one", "two", "three", "four"};

  typedef enum int {READY_HIGH, READY_TOGGLE, READY_RANDOM, READY_PLAN} ready_pattern_t;
  typedef enum int {GAPS_NONE, GAPS_RANDOM, GAPS_LENGTHS} gap_pattern_t;
  typedef enum int {RESET_NONE, RESET_CORE, RESET_FABRIC} reset_domain_t;
  typedef enum int {PHASE_POWER_ON, PHASE_FIRST, PHASE_MID_RESET, PHASE_SECOND} phase_t;

  // dut ports
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [511:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic out_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

`ifdef BENCH_LAYERS_PER_PASS
  compositor #(
    .LAYERS_PER_PASS(LAYERS_PER_PASS)
  ) dut (
`else
  compositor dut (
`endif
    .core_clk(core_clk),
    .fabric_clk(fabric_clk),
    .core_rst_n(core_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_ready(out_ready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // case data
  logic [511:0] first_stream [MAX_BEATS];
  logic [255:0] first_expected [MAX_WORDS];
  logic [511:0] second_stream [MAX_BEATS];
  logic [255:0] second_expected [MAX_WORDS];
  logic [31:0] case_counts [2];
  // per screen tile of the first case: layer count, then the word after
  // which out_ready falls and for how many cycles
  logic [35:0] tile_plan [MAX_TILES];
  int first_beats;
  int first_words;
  int second_beats;
  int second_words;

  // run setup
  string test_name;
  string case_folder;
  string first_case;
  string second_case;
  ready_pattern_t ready_pattern = READY_HIGH;
  gap_pattern_t gap_pattern = GAPS_NONE;
  reset_domain_t reset_domain = RESET_NONE;
  bit short_reset = 1'b0;
  real core_period_ns = 0.943;
  logic [31:0] seed = 32'd1;
  longint cycle_limit;
  bit setup_done = 1'b0;
  bit failed = 1'b0;

  // progress
  phase_t phase = PHASE_POWER_ON;
  longint core_cycle = 0;
  longint fabric_cycle = 0;
  longint last_progress_cycle = 0;
  int beats_sent = 0;
  int first_received = 0;
  int second_received = 0;
  longint stall_cycles = 0;
  longint offered_cycles = 0;
  real second_words_from = 1.0e30;
  real reset_start = 0.0;
  bit short_reset_due = 1'b0;
  real core_rise = 0.0;
  real fabric_rise = 0.0;
  longint tile_start_cycle [MAX_TILES];
  int tile_starts = 0;

  // windows in which in_ready and out_valid must be low
  real in_ready_low_from = 1.0e30;
  real in_ready_low_until = 1.0e30;
  real out_valid_low_from = 1.0e30;
  real out_valid_low_until = 1.0e30;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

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

  task automatic load_case(input string name, input bit second);
    string stream_path = {case_folder, name, ".stream.hex"};
    string expect_path = {case_folder, name, ".expect.hex"};
    string count_path = {case_folder, name, ".count.hex"};
    string plan_path = {case_folder, name, ".tiles.hex"};
    int beats;
    int words;

    foreach (case_counts[i])
      case_counts[i] = '0;
    if (!file_exists(stream_path) || !file_exists(expect_path) || !file_exists(count_path)
        || !file_exists(plan_path)) begin
      fail($sformatf("case %s is missing one of its files under %s", name, case_folder));
      return;
    end
    $readmemh(count_path, case_counts);
    beats = int'(case_counts[0]);
    words = int'(case_counts[1]);
    if (beats < 1 || beats > MAX_BEATS) begin
      fail($sformatf("case %s has %0d beats, outside 1 to %0d", name, beats, MAX_BEATS));
      return;
    end
    if (words < WORDS_PER_TILE || words > MAX_WORDS || words % WORDS_PER_TILE != 0) begin
      fail($sformatf("case %s has %0d words, not a whole number of screen tiles up to %0d", name, words, MAX_WORDS));
      return;
    end

    if (second) begin
      $readmemh(stream_path, second_stream);
      $readmemh(expect_path, second_expected);
      second_beats = beats;
      second_words = words;
    end
    else begin
      foreach (tile_plan[i])
        tile_plan[i] = '0;
      $readmemh(stream_path, first_stream);
      $readmemh(expect_path, first_expected);
      $readmemh(plan_path, tile_plan);
      first_beats = beats;
      first_words = words;
      for (int t = 0; t < words / WORDS_PER_TILE; t++)
        if (tile_plan[t][35:32] < 4'd1 || tile_plan[t][35:32] > 4'd4 || tile_plan[t][31:24] >= WORDS_PER_TILE) begin
          fail($sformatf("case %s has a bad plan line %h for screen tile %0d", name, tile_plan[t], t));
          return;
        end
    end
    $display("case %s: %0d beats, %0d words", name, beats, words);
  endtask

  // run selection
  initial begin
    string case_override;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.943;
    if (!$value$plusargs("seed=%d", seed))
      seed = 32'd1;
    if (seed == 0)
      seed = 32'h1234_5678;
    second_case = "";
    case_folder = LAYERS_PER_PASS == 3 ? "tests/cases/three_slots/" : "tests/cases/";
    $display("test %s, core_clk %0.3f ns, fabric_clk %0.3f ns, seed %0d, %0d layers per pass", test_name,
             core_period_ns, FABRIC_PERIOD_NS, seed, LAYERS_PER_PASS);
    if (LAYERS_PER_PASS != 2 && LAYERS_PER_PASS != 3)
      fail($sformatf("no cases for %0d layers per pass", LAYERS_PER_PASS));

    case (test_name)
      "workload": first_case = "workload";
      "layers": first_case = "layers";
      "steps": first_case = "steps";
      "edges": first_case = "edges";
      "idle_end": first_case = "idle_end";
      "toggle": begin
        first_case = "layers";
        ready_pattern = READY_TOGGLE;
      end
      "random_ready": begin
        first_case = "edges";
        ready_pattern = READY_RANDOM;
        gap_pattern = GAPS_RANDOM;
      end
      "long_stall": begin
        first_case = "stalls";
        ready_pattern = READY_PLAN;
      end
      "third_slot": first_case = "third_slot";
      "rates": first_case = "rates";
      "random": begin
        first_case = "random";
        ready_pattern = READY_RANDOM;
        gap_pattern = GAPS_RANDOM;
      end
      "gaps": begin
        first_case = "steps";
        gap_pattern = GAPS_LENGTHS;
      end
      "core_reset": begin
        first_case = "reset_a";
        second_case = "reset_b";
        reset_domain = RESET_CORE;
      end
      "fabric_reset": begin
        first_case = "reset_a";
        second_case = "reset_b";
        reset_domain = RESET_FABRIC;
      end
      "short_reset": begin
        first_case = "reset_b";
        second_case = "layers";
        reset_domain = RESET_CORE;
        short_reset = 1'b1;
        ready_pattern = READY_RANDOM;
        gap_pattern = GAPS_RANDOM;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if ($value$plusargs("case=%s", case_override))
      first_case = case_override;

    if (core_period_ns < 0.1 || core_period_ns > 100.0)
      fail($sformatf("core period %f ns is not usable", core_period_ns));

    if (!failed)
      load_case(first_case, 1'b0);
    if (!failed && second_case != "")
      load_case(second_case, 1'b1);

    // generous for toggling ready, gaps and the long stall
    cycle_limit = 60000 + 24 * longint'(first_beats + first_words + second_beats + second_words);
    setup_done = !failed;
  end

  // clocks
  initial begin
    real low_ns;

    wait (setup_done);
    low_ns = $floor(core_period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(low_ns) core_clk = 1'b1;
      #(core_period_ns - low_ns) core_clk = 1'b0;
    end
  end

  initial begin
    wait (setup_done);
    #(FABRIC_PHASE_NS);
    forever begin
      #(0.556) fabric_clk = 1'b1;
      #(FABRIC_PERIOD_NS - 0.556) fabric_clk = 1'b0;
    end
  end

  // input side, with the resets
  // everything is driven and sampled on falling edges, so in_ready seen
  // here is the value that the next rising edge uses.
  initial begin
    bit ready_seen;
    bit in_gap;
    int gap_left;
    int density;
    logic [31:0] random_state;
    int reset_held;
    int count;
    bit reset_due;
    bit frame_start_sent;

    wait (setup_done);
    ready_seen = 1'b0;
    in_gap = 1'b0;
    gap_left = 0;
    density = 4;
    reset_held = 0;
    frame_start_sent = 1'b0;
    random_state = xorshift(seed ^ 32'h5bd1_e995);
    in_ready_low_from = FABRIC_PHASE_NS + OWN_GRACE_CYCLES * FABRIC_PERIOD_NS;
    out_valid_low_from = OWN_GRACE_CYCLES * core_period_ns;

    forever begin
      @(negedge fabric_clk);
      fabric_cycle++;

      // beat at the last rising edge
      if (in_valid && ready_seen) begin
        beats_sent++;
        frame_start_sent = in_data[511:476] == {32'h00ff_ffff, 4'd1};
        last_progress_cycle = core_cycle;
      end
      else if (in_valid && phase != PHASE_POWER_ON && phase != PHASE_MID_RESET) begin
        stall_cycles++;
      end
      if (in_valid && phase != PHASE_POWER_ON && phase != PHASE_MID_RESET)
        offered_cycles++;

      reset_due = phase == PHASE_FIRST && reset_domain != RESET_NONE
                  && ((beats_sent >= first_beats / 2 && first_received % WORDS_PER_TILE != 0)
                      || beats_sent >= first_beats * 3 / 4);

      // power-on reset of both domains
      if (phase == PHASE_POWER_ON && fabric_cycle >= RESET_CYCLES && core_cycle >= RESET_CYCLES) begin
        core_rst_n = 1'b1;
        fabric_rst_n = 1'b1;
        in_ready_low_until = $realtime + FABRIC_PERIOD_NS;
        out_valid_low_until = $realtime + core_period_ns;
        beats_sent = 0;
        phase = PHASE_FIRST;
      end

      // reset of one domain in mid-traffic
      else if (reset_due && !short_reset) begin
        reset_start = $realtime;
        reset_held = 0;
        if (reset_domain == RESET_CORE) begin
          core_rst_n = 1'b0;
          out_valid_low_from = reset_start + OWN_GRACE_CYCLES * core_period_ns;
          in_ready_low_from = reset_start + CROSS_GRACE_CYCLES * FABRIC_PERIOD_NS;
        end
        else begin
          fabric_rst_n = 1'b0;
          in_ready_low_from = reset_start + OWN_GRACE_CYCLES * FABRIC_PERIOD_NS;
          out_valid_low_from = reset_start + CROSS_GRACE_CYCLES * core_period_ns;
        end
        in_ready_low_until = 1.0e30;
        out_valid_low_until = 1.0e30;
        second_words_from = out_valid_low_from;
        $display("%s reset asserted at %0.3f ns after %0d of %0d beats and %0d of %0d words",
                 reset_domain == RESET_CORE ? string'("core") : string'("fabric"), reset_start, beats_sent,
                 first_beats, first_received, first_words);
        phase = PHASE_MID_RESET;
      end

      // a core reset of one cycle just after a frame start, which the core side
      // places; that frame must not survive it
      else if (reset_due && frame_start_sent) begin
        short_reset_due = 1'b1;
      end

      // release, with a beat of the second case offered at once
      else if (phase == PHASE_MID_RESET) begin
        reset_held++;
        if ((reset_domain == RESET_FABRIC && reset_held >= RESET_CYCLES)
            || (reset_domain == RESET_CORE && $realtime - reset_start >= RESET_CYCLES * core_period_ns)) begin
          core_rst_n = 1'b1;
          fabric_rst_n = 1'b1;
          in_ready_low_until = $realtime + FABRIC_PERIOD_NS;
          out_valid_low_until = $realtime + core_period_ns;
          beats_sent = 0;
          in_gap = 1'b0;
          phase = PHASE_SECOND;
          $display("reset released at %0.3f ns", $realtime);
        end
      end

      // gaps
      if (fabric_cycle % 256 == 0) begin
        random_state = xorshift(random_state);
        density = 1 + int'(random_state % 4);
      end
      random_state = xorshift(random_state);
      if (gap_pattern == GAPS_RANDOM) begin
        in_gap = density < 4 && random_state[7:0] < 8'(64 * (4 - density));
      end
      else if (gap_pattern == GAPS_LENGTHS) begin
        if (in_gap) begin
          gap_left--;
          in_gap = gap_left > 0;
        end
        else if (!(in_valid && !ready_seen) && random_state[3:0] == 4'd0) begin
          random_state = xorshift(random_state);
          if (random_state[31:29] < 3'd4)
            gap_left = 1 + int'(random_state[7:0]) % 3;
          else if (random_state[31:29] < 3'd7)
            gap_left = 4 + int'(random_state[5:0]);
          else
            gap_left = 128 + int'(random_state[8:0]);
          in_gap = 1'b1;
        end
      end

      // next offer, none from a short reset until its release
      count = phase == PHASE_SECOND ? second_beats : first_beats;
      if (phase != PHASE_POWER_ON && beats_sent < count && !in_gap && !(short_reset_due && phase != PHASE_SECOND)) begin
        in_valid = 1'b1;
        in_data = phase == PHASE_SECOND ? second_stream[beats_sent] : first_stream[beats_sent];
      end
      else begin
        in_valid = 1'b0;
        for (int i = 0; i < 16; i++) begin
          random_state = xorshift(random_state);
          in_data[32 * i +: 32] = random_state;
        end
      end

      // in_ready during and just after a reset
      if ($realtime >= in_ready_low_from && $realtime <= in_ready_low_until && in_ready !== 1'b0)
        fail($sformatf("in_ready is high at %0.3f ns during a reset", $realtime));
      ready_seen = in_ready;
    end
  end

  // clock edges, for the short reset
  always @(posedge core_clk)
    core_rise = $realtime;

  always @(posedge fabric_clk)
    fabric_rise = $realtime;

  // a core reset of one cycle, placed so that no fabric edge falls in the
  // cycle in which the core raises its request, two cycles after its
  // synchronizer: a request that is not held until the fabric echoes it is lost
  initial begin
    real request_from;
    real request_until;
    real fabric_edge;

    wait (setup_done && short_reset_due);
    forever begin
      @(negedge core_clk);
      request_from = core_rise + 3.0 * core_period_ns;
      request_until = request_from + core_period_ns;
      fabric_edge = fabric_rise;
      while (fabric_edge <= request_from)
        fabric_edge += FABRIC_PERIOD_NS;
      if (fabric_edge > request_until + 0.02 && fabric_edge - FABRIC_PERIOD_NS < request_from - 0.02)
        break;
    end
    core_rst_n = 1'b0;
    reset_start = $realtime;
    in_ready_low_from = 1.0e30;
    out_valid_low_from = reset_start + OWN_GRACE_CYCLES * core_period_ns;
    out_valid_low_until = 1.0e30;
    second_words_from = out_valid_low_from;
    $display("core reset of one cycle at %0.3f ns after %0d of %0d beats and %0d of %0d words", reset_start,
             beats_sent, first_beats, first_received, first_words);
    phase = PHASE_MID_RESET;
    @(negedge core_clk);
    core_rst_n = 1'b1;
  end

  // output side
  // a word belongs to the second case when it was seen after the reset
  // had time to act.
  task automatic take_word(input logic [255:0] word, input real seen_at);
    logic [255:0] expected;
    int index;
    bit second;

    second = seen_at >= second_words_from;
    index = second ? second_received : first_received;
    if (second ? index >= second_words : index >= first_words) begin
      fail($sformatf("word %0d of %s comes after the last expected word: %h",
                     index, second ? second_case : first_case, word));
      return;
    end
    expected = second ? second_expected[index] : first_expected[index];
    if (word !== expected) begin
      $display("mismatch at word %0d of case %s (screen tile %0d, row %0d, span %0d), core cycle %0d",
               index, second ? second_case : first_case, index / WORDS_PER_TILE,
               (index % WORDS_PER_TILE) / 4, index % 4, core_cycle);
      $display("  expected %h", expected);
      $display("  got      %h", word);
      for (int i = 0; i < 8; i++)
        if (word[30 * i +: 30] !== expected[30 * i +: 30])
          $display("  pixel %0d: expected rgb %0d %0d %0d, got %0d %0d %0d", i,
                   expected[30 * i +: 10], expected[30 * i + 10 +: 10], expected[30 * i + 20 +: 10],
                   word[30 * i +: 10], word[30 * i + 10 +: 10], word[30 * i + 20 +: 10]);
      if (word[255:240] !== expected[255:240])
        $display("  marks: expected %b, got %b", expected[242:240], word[242:240]);
      if (reset_domain != RESET_NONE && !second)
        fail($sformatf("word %0d before the reset is not the next word of %s", index, first_case));
      fail($sformatf("output word %0d of %s differs", index, second ? second_case : first_case));
      return;
    end

    if (second)
      second_received++;
    else
      first_received++;
    if (word[240] && !second && tile_starts < MAX_TILES) begin
      tile_start_cycle[tile_starts] = core_cycle;
      tile_starts++;
    end
    last_progress_cycle = core_cycle;
  endtask

  // outputs are sampled on falling edges, so what is seen here is what
  // the next rising edge presents with the out_ready driven now.
  initial begin
    bit valid_seen;
    logic [255:0] data_seen;
    real seen_at;
    logic [31:0] random_state;
    int density;
    int plan_tile;
    int stall_tile;
    longint stall_left;

    wait (setup_done);
    valid_seen = 1'b0;
    data_seen = '0;
    seen_at = 0.0;
    density = 4;
    stall_tile = 0;
    stall_left = 0;
    random_state = xorshift(seed ^ 32'h9e37_79b9);

    forever begin
      @(negedge core_clk);
      core_cycle++;

      // word at the last rising edge
      if (valid_seen && out_ready && phase != PHASE_POWER_ON)
        take_word(data_seen, seen_at);

      // a waiting word holds
      if (valid_seen && !out_ready && phase != PHASE_MID_RESET && phase != PHASE_POWER_ON
          && core_rst_n && fabric_rst_n) begin
        if (out_valid !== 1'b1)
          fail($sformatf("out_valid fell at core cycle %0d while a word waited for out_ready", core_cycle));
        if (out_data !== data_seen)
          fail($sformatf("out_data changed at core cycle %0d while out_ready was low: %h became %h",
                         core_cycle, data_seen, out_data));
      end

      // out_valid during and just after a reset
      if ($realtime >= out_valid_low_from && $realtime <= out_valid_low_until && out_valid !== 1'b0)
        fail($sformatf("out_valid is high at %0.3f ns during a reset", $realtime));

      valid_seen = out_valid;
      data_seen = out_data;
      seen_at = $realtime;

      // watchdog
      if (core_cycle - last_progress_cycle > PROGRESS_LIMIT)
        fail($sformatf("watchdog: nothing moved for %0d core cycles; %0d of %0d beats sent, %0d of %0d words received%s, in_ready %b, out_valid %b",
                       PROGRESS_LIMIT, beats_sent, phase == PHASE_SECOND ? second_beats : first_beats,
                       phase == PHASE_SECOND ? second_received : first_received,
                       phase == PHASE_SECOND ? second_words : first_words,
                       phase == PHASE_SECOND ? string'(" after the reset") : string'(""), in_ready, out_valid));
      if (core_cycle > cycle_limit)
        fail($sformatf("watchdog: run exceeds %0d core cycles", cycle_limit));

      // next out_ready
      if (core_cycle % 256 == 0) begin
        random_state = xorshift(random_state);
        density = 1 + int'(random_state % 4);
      end
      random_state = xorshift(random_state);
      case (ready_pattern)
        READY_HIGH:
          out_ready = 1'b1;
        READY_TOGGLE:
          out_ready = core_cycle[0];
        READY_RANDOM:
          out_ready = density == 4 ? random_state[3:0] != 4'd0 : random_state[7:0] < 8'(64 * density);
        READY_PLAN: begin
          plan_tile = first_received / WORDS_PER_TILE;
          if (stall_left == 0 && plan_tile >= stall_tile && first_received < first_words
              && tile_plan[plan_tile][23:0] != '0 && first_received % WORDS_PER_TILE == int'(tile_plan[plan_tile][31:24])) begin
            stall_left = longint'(tile_plan[plan_tile][23:0]);
            stall_tile = plan_tile + 1;
            $display("out_ready low from core cycle %0d for %0d cycles, after word %0d of screen tile %0d, with %0d of %0d beats sent",
                     core_cycle, stall_left, first_received % WORDS_PER_TILE, plan_tile, beats_sent, first_beats);
          end
          out_ready = stall_left == 0;
          if (stall_left > 0)
            stall_left--;
        end
      endcase
    end
  end

  // end of run
  initial begin
    longint first;
    longint last;
    int from;
    real per_tile;

    wait (setup_done);
    wait (reset_domain == RESET_NONE ? (phase == PHASE_FIRST && beats_sent == first_beats && first_received == first_words)
                                     : (phase == PHASE_SECOND && beats_sent == second_beats && second_received == second_words));

    // no word beyond the last
    repeat (IDLE_CHECK_CYCLES) begin
      @(negedge core_clk);
      if (out_valid !== 1'b0)
        fail($sformatf("out_valid is high at core cycle %0d after the last expected word", core_cycle));
    end

    $display("%0d beats sent, %0d words checked, %0d core cycles", reset_domain == RESET_NONE ? first_beats : second_beats,
             first_received + second_received, core_cycle);
    $display("input stall cycles %0d of %0d fabric cycles with a beat offered", stall_cycles, offered_cycles);

    // with two slots the input stream binds the workload, and the bank writes
    // and the issue have room to spare, so the block takes nearly every beat
    if (test_name == "workload" && LAYERS_PER_PASS == 2 && stall_cycles * 100 > offered_cycles)
      fail($sformatf("the workload's input stalled in %0d of %0d fabric cycles with a beat offered, over 1%%",
                     stall_cycles, offered_cycles));

    // steady-state rate over the later screen tiles
    if (tile_starts >= 3 && reset_domain == RESET_NONE) begin
      from = tile_starts / 4 > 0 ? tile_starts / 4 : 1;
      first = tile_start_cycle[from];
      last = tile_start_cycle[tile_starts - 1];
      per_tile = real'(last - first) / real'(tile_starts - 1 - from);
      $display("core cycles per screen tile %0.1f over screen tiles %0d to %0d", per_tile, from, tile_starts - 1);
      if (test_name == "workload")
        $display("FIGURE cycles_per_screen_tile %0.1f", per_tile);
    end
    else if (test_name == "workload") begin
      fail($sformatf("workload gives %0d screen tiles, too few to measure the rate", tile_starts));
    end

    // rate by layer count, from screen tiles whose three predecessors have
    // the same count, so that the pipeline holds only that kind
    if (test_name == "rates") begin
      for (int count = 1; count <= 4; count++) begin
        longint cycles;
        int gaps;

        cycles = 0;
        gaps = 0;
        for (int t = 3; t < tile_starts; t++)
          if (tile_plan[t][35:32] == 4'(count) && tile_plan[t - 1][35:32] == 4'(count)
              && tile_plan[t - 2][35:32] == 4'(count) && tile_plan[t - 3][35:32] == 4'(count)) begin
            cycles += tile_start_cycle[t] - tile_start_cycle[t - 1];
            gaps++;
          end
        if (gaps < 4) begin
          fail($sformatf("rates has %0d steady screen tiles of %0d layers, too few to measure", gaps, count));
        end
        else begin
          per_tile = real'(cycles) / real'(gaps);
          $display("core cycles per screen tile of %0d layers %0.1f over %0d screen tiles", count, per_tile, gaps);
          $display("FIGURE cycles_per_%s_layer_tile %0.1f", COUNT_NAMES[count - 1], per_tile);
        end
      end
    end

    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
