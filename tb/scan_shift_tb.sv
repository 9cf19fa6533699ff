`timescale 1ns/10ps

module scan_shift_tb #(
  parameter int CHAINS = 4,
  parameter int CLOCKS = 1,
  // a nibble for each chain, its clock's index plus one, or 0 for a chain left out
  parameter logic [4*CHAINS-1:0] CHAIN_CLOCK = {CHAINS{4'd1}}
);

  localparam int MARKER = 32;
  localparam int SHORTEST_PATTERN = 64;

  logic [CLOCKS-1:0] clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int max_length = 4096;
  int checked = 0;
  int verdicts = 0;

  `include "scan_shift_dut.svh"

  // the clocks differ in period, so that a chain which strays into another domain loses step
  function automatic realtime half_period(int index);
    return 5.0 - 0.25 * index;
  endfunction

  // PRBS31, x^31 + x^28 + 1
  function automatic logic [30:0] prbs_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  function automatic string describe(logic [MARKER-1:0] window);
    if ($isunknown(window[0])) begin
      return $sformatf("fail, unknown (%b)", window[0]);
    end
    if (window === '0 || window === '1) begin
      return $sformatf("fail, stuck at %b", window[0]);
    end
    return "fail, wrong";
  endfunction

  initial begin
    void'($value$plusargs("max_length=%d", max_length));
    for (int i = 0; i < CHAINS; i++) begin
      if (CHAIN_CLOCK[4*i +: 4] != 0) begin
        checked++;
      end
    end
    if (checked == 0) begin
      $display("scan_shift_tb: no chain selected");
      $finish;
    end
  end

  for (genvar c = 0; c < CLOCKS; c++) begin : g_clock
    always #(half_period(c)) clock[c] = ~clock[c];
  end

  // each chain is driven at the falling edge of its clock and strobed 1 ns before the rising edge.
  // Every flop starts at x, so the marker is the first known sequence out of a full chain.
  for (genvar i = 0; i < CHAINS; i++) begin : g_chain
    localparam int SELECT = CHAIN_CLOCK[4*i +: 4];

    if (SELECT != 0) begin : g_checked
      logic [30:0] source;
      logic [30:0] reference;
      logic [MARKER-1:0] marker;
      logic [MARKER-1:0] window;
      logic expected;
      int cycle;
      int length;
      int pattern;
      string verdict;

      initial begin
        source = 31'(32'h9e3779b9 * (i + 1));
        reference = source;
        for (int k = 0; k < MARKER; k++) begin
          marker = {marker[MARKER-2:0], reference[0]};
          reference = prbs_step(reference);
        end

        window = 'x;
        length = -1;
        pattern = 0;
        verdict = "";
        cycle = 0;
        scan_in[i] = source[0];

        while (verdict == "") begin
          #(half_period(SELECT - 1) - 1.0);
          window = {window[MARKER-2:0], scan_out[i]};

          if (length < 0) begin
            if (window === marker || window === ~marker) begin
              length = cycle - MARKER + 1;
              if (window === marker && length[0]) begin
                verdict = "fail, not inverted where the length is odd";
              end else if (window !== marker && !length[0]) begin
                verdict = "fail, inverted where the length is even";
              end
            end else if (cycle >= max_length + MARKER) begin
              verdict = $sformatf("%s, no marker within %0d cycles", describe(window), cycle);
            end
          end else begin
            expected = reference[0] ^ length[0];
            reference = prbs_step(reference);
            if (scan_out[i] !== expected) begin
              verdict = $sformatf("%s, bit %0d of the pattern at cycle %0d", describe(window), pattern, cycle);
            end else begin
              pattern++;
              if (pattern >= 2 * length && pattern >= SHORTEST_PATTERN) begin
                verdict = $sformatf("pass, %0d bits", pattern + MARKER);
              end
            end
          end

          if (verdict == "") begin
            @(negedge clock[SELECT - 1]);
            cycle++;
            source = prbs_step(source);
            scan_in[i] = source[0];
          end
        end

        $display("scan_shift_tb: chain %0d clock %0d length %0d %s", i, SELECT - 1, length, verdict);
        verdicts++;
      end
    end
  end

  initial begin
    #1;
    wait (verdicts == checked);
    $finish;
  end

endmodule
