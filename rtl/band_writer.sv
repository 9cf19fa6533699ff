module band_writer #(
  parameter LAYERS_PER_PASS = 2
) (
  input  logic                                  core_clk,
  input  logic [LAYERS_PER_PASS-1:0]            stream_rst_n,
  input  logic                                  scan_en,
  input  logic                                  beat_valid,
  output logic                                  beat_ready,
  input  logic                                  beat_pass_end,
  input  logic [1:0]                            beat_slot,
  input  logic [LAYERS_PER_PASS-1:0][5:0]       beat_row,
  input  logic [LAYERS_PER_PASS-1:0][1:0]       beat_segment,
  input  logic [511:0]                          beat_data,
  output logic                                  pass_written,
  input  logic                                  pass_issued,
  output logic [8*LAYERS_PER_PASS-1:0]          bank_write_valid,
  output logic [8*LAYERS_PER_PASS-1:0][7:0]     bank_write_address,
  output logic [8*LAYERS_PER_PASS-1:0][127:0]   bank_write_data,
  input  logic [8*LAYERS_PER_PASS-1:0]          bank_write_take
);

  localparam int N = LAYERS_PER_PASS;
  localparam int BANKS = 8 * N;

  logic [3:0]        passes_ahead;
  logic              issued_delayed;
  logic              write_half;
  logic              write_half_next;
  logic [N-1:0]      write_half_copy;
  logic              written_half;
  logic [1:0]        end_pending;
  logic              beat_accept;
  logic              end_accept;
  logic              write_open;
  logic              written_now;
  logic [2:0]        group;
  logic [7:0]        group_room;
  logic [N-1:0][7:0] address_in;

  logic [BANKS-1:0]        push;
  logic [BANKS-1:0]        second_valid;
  logic [1:0][BANKS-1:0]   queued_half;

  // A pass enters the queues, and its end is taken, while at most one pass
  // before it is unissued, so that written passes never run more than two
  // ahead of the issue. pass_issued is counted a cycle late, so the first
  // word of a pass on that half reaches its bank three cycles after the
  // pulse, once the reads of the last issue are done.
  assign group = {beat_slot, beat_row[0][0]};
  assign write_open = passes_ahead <= 4'd1;
  assign beat_ready = write_open && (beat_pass_end ? !end_pending[write_half] : group_room[group]);
  assign beat_accept = beat_valid && beat_ready && !beat_pass_end;
  assign end_accept = beat_valid && beat_ready && beat_pass_end;

  // each slot's eight banks take their own copies of the address fields
  for (genvar s = 0; s < N; s++) begin : g_address
    assign address_in[s] = {write_half_copy[s], beat_row[s][5:1], beat_segment[s]};
  end

  for (genvar index = 0; index < 8; index++) begin : g_group
    if (index < 2 * LAYERS_PER_PASS) begin : g_used
      assign group_room[index] = !(|second_valid[4*index+:4]);
    end else begin : g_unused
      assign group_room[index] = 1'b0;
    end
  end

  // bank queues, the head is the output register
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    localparam int SLOT = bank / 8;

    logic         head_load;
    logic         second_load;
    logic         head_clock;
    logic         second_clock;
    logic [7:0]   head_address;
    logic [127:0] head_data;
    logic [7:0]   second_address;
    logic [127:0] second_data;
    logic         write_valid_next;
    logic         second_valid_next;
    logic [9:0]   second_valid_copy;
    logic [135:0] head_word;
    logic [135:0] second_word;
    logic [135:0] new_word;

    assign push[bank] = beat_accept && group == 3'(bank / 4);

    always_comb begin
      if (!stream_rst_n[SLOT]) begin
        write_valid_next = 1'b0;
        second_valid_next = 1'b0;
      end else if (bank_write_take[bank]) begin
        write_valid_next = second_valid[bank] || push[bank];
        second_valid_next = 1'b0;
      end else begin
        write_valid_next = bank_write_valid[bank] || push[bank];
        second_valid_next = second_valid[bank] || (bank_write_valid[bank] && push[bank]);
      end
    end

    always_ff @(posedge core_clk) begin
      bank_write_valid[bank] <= write_valid_next;
    end

    (* keep *)
    always_ff @(posedge core_clk) begin
      second_valid[bank] <= second_valid_next;
    end

    // second_valid picks the source of every head bit, two loads a bit, so
    // each 15 bits of the head take their own copy of it
    for (genvar c = 0; c < 10; c++) begin : g_second_copy
      (* keep *)
      always_ff @(posedge core_clk) begin
        second_valid_copy[c] <= second_valid_next;
      end
    end

    assign head_load = (push[bank] && (!bank_write_valid[bank] || bank_write_take[bank])) || (bank_write_take[bank] && second_valid[bank]);
    assign second_load = push[bank] && bank_write_valid[bank] && !bank_write_take[bank];

    clock_gate u_head_gate (
      .clock       (core_clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clock (head_clock)
    );

    clock_gate u_second_gate (
      .clock       (core_clk),
      .enable      (second_load),
      .test_enable (scan_en),
      .gated_clock (second_clock)
    );

    assign second_word = {second_address, second_data};
    assign new_word = {address_in[SLOT], beat_data[128*(bank%4)+:128]};

    always_ff @(posedge head_clock) begin
      for (int b = 0; b < 136; b++) begin
        head_word[b] <= second_valid_copy[b / 15] ? second_word[b] : new_word[b];
      end
    end

    assign head_address = head_word[135:128];
    assign head_data = head_word[127:0];

    always_ff @(posedge second_clock) begin
      second_address <= address_in[SLOT];
      second_data <= beat_data[128*(bank%4)+:128];
    end

    assign bank_write_address[bank] = head_address;
    assign bank_write_data[bank] = head_data;
    assign queued_half[0][bank] = (bank_write_valid[bank] && !head_address[7]) || (second_valid[bank] && !second_address[7]);
    assign queued_half[1][bank] = (bank_write_valid[bank] && head_address[7]) || (second_valid[bank] && second_address[7]);
  end

  // A pass is written once its end has been accepted and no queue holds a
  // word of its half. No later pass on that half can have entered by then.
  always_comb begin
    written_now = end_pending[written_half] && !(|queued_half[written_half]);
  end

  // pass order
  assign write_half_next = stream_rst_n[0] && (end_accept ? !write_half : write_half);

  (* keep *)
  always_ff @(posedge core_clk) begin
    write_half <= write_half_next;
  end

  for (genvar s = 0; s < N; s++) begin : g_half_copy
    (* keep *)
    always_ff @(posedge core_clk) begin
      write_half_copy[s] <= write_half_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!stream_rst_n[0]) begin
      pass_written <= 1'b0;
      issued_delayed <= 1'b0;
      passes_ahead <= '0;
      written_half <= 1'b0;
      end_pending <= '0;
    end else begin
      pass_written <= written_now;
      issued_delayed <= pass_issued;
      passes_ahead <= passes_ahead + {3'd0, end_accept} - {3'd0, issued_delayed};
      if (end_accept) begin
        end_pending[write_half] <= 1'b1;
      end
      if (written_now) begin
        written_half <= !written_half;
        end_pending[written_half] <= 1'b0;
      end
    end
  end

  take_without_word: assert property (@(posedge core_clk) disable iff (!stream_rst_n[0]) (bank_write_take & ~bank_write_valid) == '0);
  issued_before_written: assert property (@(posedge core_clk) disable iff (!stream_rst_n[0]) !(issued_delayed && passes_ahead == 4'd0));

endmodule
