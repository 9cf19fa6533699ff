module collector (
  input  logic             core_clk,
  // stream reset copies: 0 for the issue line, the credit and the read
  // delay, 1 for the drain count and the output entries
  input  logic [1:0]       stream_rst_n,
  input  logic             scan_en,
  input  logic             issue_valid,
  input  logic [6:0]       issue_address,
  input  logic             issue_tile_end,
  input  logic             issue_frame_start,
  input  logic             issue_frame_end,
  input  logic [7:0]       result_valid,
  input  logic [7:0]       result_we,
  input  logic [7:0][55:0] result_comp,
  output logic [7:0]       store_write_enable,
  output logic [6:0]       store_write_address,
  output logic [7:0][55:0] store_write_data,
  output logic             drain_read,
  output logic [6:0]       drain_address,
  input  logic [7:0][29:0] drain_data,
  output logic [1:0]       drain_tiles,
  output logic [7:0]       drain_next,
  output logic             out_valid,
  output logic [255:0]     out_data,
  input  logic             out_ready
);

  // four cycles from the issue to the tiles' feed, then twelve in the tile
  localparam int RESULT_DELAY = 17;

  logic [RESULT_DELAY-1:0]      ending_line;
  logic [RESULT_DELAY-1:0][8:0] issue_line;
  logic                         drain_start;
  logic                         draining;
  logic [6:0]                   drain_count;
  logic                         tile_frame_start;
  logic                         tile_frame_end;
  logic [1:0]                   credit;
  logic                         take;
  logic [2:1]                   read_delay;
  logic [2:1][2:0]              mark_delay;
  logic                         arrive;
  logic [242:0]                 arrive_word;
  logic [2:0]                   entry_valid;
  logic [2:0]                   entry_valid_next;
  logic [2:1][16:0]             entry_valid_copy;
  logic [2:0][242:0]            entry_word;
  logic [2:0]                   entry_load;
  logic [1:0]                   count;
  logic [2:0]                   count_next;

  // issue fields that travel with the span to its result
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      ending_line <= '0;
    end else begin
      ending_line <= {ending_line[RESULT_DELAY-2:0], issue_valid & issue_tile_end};
    end
  end

  always_ff @(posedge core_clk) begin
    issue_line <= {issue_line[RESULT_DELAY-2:0], {issue_frame_start, issue_frame_end, issue_address}};
  end

  // write back every result at its issue's address
  assign store_write_enable = result_we;
  assign store_write_address = issue_line[RESULT_DELAY-1][6:0];
  assign store_write_data = result_comp;

  // drain after the screen tile's last result is written
  assign drain_start = ending_line[RESULT_DELAY-1];
  assign take = out_valid & out_ready;
  assign drain_read = draining & ((credit != 2'd3) | take);
  assign drain_address = drain_count;

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[1]) begin
      draining <= 1'b0;
      drain_count <= '0;
      drain_tiles <= '0;
    end else if (drain_start) begin
      draining <= 1'b1;
    end else if (drain_read) begin
      draining <= (drain_count != 7'd127);
      drain_count <= drain_count + 7'd1;
      drain_tiles <= drain_tiles + {1'b0, drain_count == 7'd127};
    end
  end

  always_ff @(posedge core_clk) begin
    if (drain_start) begin
      tile_frame_start <= issue_line[RESULT_DELAY-1][8];
      tile_frame_end <= issue_line[RESULT_DELAY-1][7];
    end
  end

  assign drain_next = {1'b0, drain_count};

  // words read and not yet taken, which the output register and skid buffer can hold
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      credit <= '0;
    end else begin
      credit <= credit + {1'b0, drain_read} - {1'b0, take};
    end
  end

  // store read latency
  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1], drain_read};
    end
  end

  always_ff @(posedge core_clk) begin
    mark_delay[1] <= {(drain_count == 7'd127) & tile_frame_end, (drain_count == 7'd0) & tile_frame_start, drain_count == 7'd0};
    mark_delay[2] <= mark_delay[1];
  end

  assign arrive = read_delay[2];

  assign arrive_word = {mark_delay[2], drain_data};

  // output register and two-entry skid buffer, all loaded with out_ready in the same cycle
  assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]} + {1'b0, entry_valid[2]};
  assign count_next = {1'b0, count} + {2'd0, arrive} - {2'd0, take};

  assign entry_load[0] = (take | ~entry_valid[0]) & (entry_valid[1] | arrive);
  assign entry_load[1] = take ? (entry_valid[2] | (entry_valid[1] & arrive)) : (entry_valid[0] & ~entry_valid[1] & arrive);
  assign entry_load[2] = arrive & (take ? entry_valid[2] : (entry_valid[1] & ~entry_valid[2]));

  assign entry_valid_next = stream_rst_n[1] ? {count_next >= 3'd3, count_next >= 3'd2, count_next >= 3'd1} : 3'd0;

  (* keep *)
  always_ff @(posedge core_clk) begin
    entry_valid <= entry_valid_next;
  end

  // the valid flags of entries 1 and 2 pick the source of every bit of the
  // entry below, two loads a bit, so each 15 bits take their own copy of them
  for (genvar c = 0; c < 17; c++) begin : g_valid_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      entry_valid_copy[1][c] <= entry_valid_next[1];
      entry_valid_copy[2][c] <= entry_valid_next[2];
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic         entry_clock;
    logic [242:0] word;

    clock_gate u_entry_gate (
      .clock       (core_clk),
      .enable      (entry_load[e]),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    if (e < 2) begin : g_shift
      always_ff @(posedge entry_clock) begin
        for (int b = 0; b < 243; b++) begin
          word[b] <= entry_valid_copy[e+1][b / 15] ? entry_word[e+1][b] : arrive_word[b];
        end
      end
    end else begin : g_tail
      always_ff @(posedge entry_clock) begin
        word <= arrive_word;
      end
    end

    assign entry_word[e] = word;
  end

  assign out_valid = entry_valid[0];
  assign out_data = {13'd0, entry_word[0]};

  // checks
  drain_start_while_draining: assert property (@(posedge core_clk) disable iff (!stream_rst_n[0]) !(drain_start & draining));
  skid_overflow: assert property (@(posedge core_clk) disable iff (!stream_rst_n[0]) !(arrive & entry_valid[2] & !take));
  write_without_result: assert property (@(posedge core_clk) disable iff (!stream_rst_n[0]) (result_we & ~result_valid) == 8'd0);

endmodule
