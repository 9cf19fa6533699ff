module compositor #(
  parameter int LAYERS_PER_PASS = 2
) (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  input  logic         out_ready,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  localparam int N = LAYERS_PER_PASS;

  // stream reset copies, copy 0 for the fifo, the store and the tiles, then a
  // group for each unit
  localparam int DECODER_RESET = 1;
  localparam int WRITER_RESET = DECODER_RESET + 14;
  localparam int SEQUENCER_RESET = WRITER_RESET + N;
  localparam int READER_RESET = SEQUENCER_RESET + 2 * N + 4;
  localparam int TRUNK_RESET = READER_RESET + N;
  localparam int COLLECTOR_RESET = TRUNK_RESET + 3;
  localparam int STREAM_RESETS = COLLECTOR_RESET + 2;

  // resets
  logic [STREAM_RESETS-1:0]    stream_rst_n;
  logic                        fabric_stream_rst_n;
  logic                        fabric_input_open;

  // input stream
  logic                        write_valid;
  logic [511:0]                write_data;
  logic                        write_ready;
  logic [6:0]                  write_count;
  logic                        read_valid;
  logic [511:0]                read_data;
  logic                        read_ready;

  // descriptor and configuration
  logic                        desc_valid;
  logic                        desc_ready;
  logic [6:0]                  desc_tx;
  logic [6:0]                  desc_ty;
  logic [2:0]                  desc_layers;
  logic                        desc_frame_start;
  logic                        desc_frame_end;
  logic [5:0][1:0]             desc_layer;
  logic [5:0][12:0]            desc_vy;
  logic [5:0][6:0]             desc_vn;
  logic [5:0][9:0]             desc_vk;
  logic [5:0][2:0]             desc_vm;
  logic [3:0][8:0][31:0]       layer_hom;
  logic [3:0][31:0]            layer_z0;
  logic [3:0][15:0]            layer_zx;
  logic [3:0][15:0]            layer_zy;
  logic [3:0][7:0]             layer_opacity;
  logic [3:0]                  layer_test;
  logic [3:0][12:0]            layer_width;
  logic [3:0][12:0]            layer_height;

  // texel beats
  logic                        beat_valid;
  logic                        beat_ready;
  logic                        beat_pass_end;
  logic [1:0]                  beat_slot;
  logic [N-1:0][5:0]           beat_row;
  logic [N-1:0][1:0]           beat_segment;
  logic [511:0]                beat_data;

  // pass handshake and bank write queues
  logic                        pass_written;
  logic                        pass_issued;
  logic [8*N-1:0]              bank_write_valid;
  logic [8*N-1:0][7:0]         bank_write_address;
  logic [8*N-1:0][127:0]       bank_write_data;
  logic [8*N-1:0]              bank_write_take;

  // span issue
  logic [N+1:0]                issue_valid;
  logic [7:0]                  issue_lane_en;
  logic                        issue_pass_start;
  logic                        issue_first_pass;
  // final results are known from the tile end alone
  /* verilator lint_off UNUSEDSIGNAL */
  logic                        issue_last_pass;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        issue_tile_end;
  logic                        issue_frame_start;
  logic                        issue_frame_end;
  logic [6:0]                  issue_address;
  logic                        issue_half;
  logic [N-1:0]                issue_slot_en;
  logic [N-1:0][1:0]           issue_row_ok;
  logic [N-1:0][15:0]          issue_row;
  logic [N-1:0][15:0]          issue_base;
  logic [N-1:0][15:0]          issue_column_low;
  logic [N-1:0][15:0]          issue_column_high;
  logic [N-1:0][23:0]          issue_x0;
  logic [N-1:0][21:0]          issue_dx;
  logic [N-1:0][23:0]          issue_y0;
  logic [N-1:0][21:0]          issue_dy;
  logic [N-1:0][33:0]          issue_z0;
  logic [N-1:0][15:0]          issue_dz;
  logic [N-1:0][7:0]           issue_alpha;
  logic [N-1:0]                issue_test;

  // drain state
  logic [1:0]                  drain_tiles;
  logic [7:0]                  drain_next;
  logic                        drain_read;
  logic [6:0]                  drain_address;
  logic [7:0][29:0]            drain_data;

  // window and tile feeds
  logic [N-1:0][1:0][11:0][31:0]  window;
  logic [7:0]                     feed_valid;
  logic [7:0]                     feed_lane_en;
  logic [7:0]                     feed_first_pass;
  logic [7:0][N-1:0]              feed_slot_en;
  logic [7:0][N-1:0][23:0]        feed_x0;
  logic [7:0][N-1:0][21:0]        feed_dx;
  logic [7:0][N-1:0][23:0]        feed_y0;
  logic [7:0][N-1:0][21:0]        feed_dy;
  logic [7:0][N-1:0][33:0]        feed_z0;
  logic [7:0][N-1:0][15:0]        feed_dz;
  logic [7:0][N-1:0][15:0]        feed_base;
  logic [7:0][N-1:0][7:0]         feed_alpha;
  logic [7:0][N-1:0]              feed_test;
  logic [7:0][N-1:0][1:0][4:0][31:0] feed_texel;
  logic [7:0][55:0]               feed_comp;

  // results and composite store
  logic [7:0]                  result_valid;
  logic [7:0]                  result_we;
  logic [7:0][55:0]            result_comp;
  logic [7:0]                  store_write_enable;
  logic [6:0]                  store_write_address;
  logic [7:0][55:0]            store_write_data;
  logic [7:0][55:0]            store_read_data;

  // stream input, with the reset handshake inside the fifo
  input_port u_input_port (
    .fabric_clk          (fabric_clk),
    .fabric_stream_rst_n (fabric_stream_rst_n),
    .fabric_input_open   (fabric_input_open),
    .scan_en             (scan_en),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_ready            (in_ready),
    .write_valid         (write_valid),
    .write_data          (write_data),
    .write_ready         (write_ready),
    .write_count         (write_count)
  );

  input_fifo #(
    .STREAM_RESETS (STREAM_RESETS)
  ) u_input_fifo (
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .fabric_clk          (fabric_clk),
    .fabric_rst_n        (fabric_rst_n),
    .stream_rst_n        (stream_rst_n),
    .fabric_stream_rst_n (fabric_stream_rst_n),
    .fabric_input_open   (fabric_input_open),
    .write_valid         (write_valid),
    .write_data          (write_data),
    .write_ready         (write_ready),
    .write_count         (write_count),
    .read_valid          (read_valid),
    .read_data           (read_data),
    .read_ready          (read_ready)
  );

  packet_decoder #(
    .LAYERS_PER_PASS (N)
  ) u_packet_decoder (
    .core_clk         (core_clk),
    .stream_rst_n     (stream_rst_n[DECODER_RESET +: 14]),
    .scan_en          (scan_en),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .read_ready       (read_ready),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_tx          (desc_tx),
    .desc_ty          (desc_ty),
    .desc_layers      (desc_layers),
    .desc_frame_start (desc_frame_start),
    .desc_frame_end   (desc_frame_end),
    .desc_layer       (desc_layer),
    .desc_vy          (desc_vy),
    .desc_vn          (desc_vn),
    .desc_vk          (desc_vk),
    .desc_vm          (desc_vm),
    .layer_hom        (layer_hom),
    .layer_z0         (layer_z0),
    .layer_zx         (layer_zx),
    .layer_zy         (layer_zy),
    .layer_opacity    (layer_opacity),
    .layer_test       (layer_test),
    .layer_width      (layer_width),
    .layer_height     (layer_height),
    .beat_valid       (beat_valid),
    .beat_ready       (beat_ready),
    .beat_pass_end    (beat_pass_end),
    .beat_slot        (beat_slot),
    .beat_row         (beat_row),
    .beat_segment     (beat_segment),
    .beat_data        (beat_data)
  );

  // layer buffer writes
  band_writer #(
    .LAYERS_PER_PASS (N)
  ) u_band_writer (
    .core_clk           (core_clk),
    .stream_rst_n       (stream_rst_n[WRITER_RESET +: N]),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_pass_end      (beat_pass_end),
    .beat_slot          (beat_slot),
    .beat_row           (beat_row),
    .beat_segment       (beat_segment),
    .beat_data          (beat_data),
    .pass_written       (pass_written),
    .pass_issued        (pass_issued),
    .bank_write_valid   (bank_write_valid),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_take    (bank_write_take)
  );

  // span issue, with the warp unit inside
  span_sequencer #(
    .LAYERS_PER_PASS (N)
  ) u_span_sequencer (
    .core_clk          (core_clk),
    .stream_rst_n      (stream_rst_n[SEQUENCER_RESET +: 2 * N + 4]),
    .scan_en           (scan_en),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc_tx           (desc_tx),
    .desc_ty           (desc_ty),
    .desc_layers       (desc_layers),
    .desc_frame_start  (desc_frame_start),
    .desc_frame_end    (desc_frame_end),
    .desc_layer        (desc_layer),
    .desc_vy           (desc_vy),
    .desc_vn           (desc_vn),
    .desc_vk           (desc_vk),
    .desc_vm           (desc_vm),
    .layer_hom         (layer_hom),
    .layer_z0          (layer_z0),
    .layer_zx          (layer_zx),
    .layer_zy          (layer_zy),
    .layer_opacity     (layer_opacity),
    .layer_test        (layer_test),
    .layer_width       (layer_width),
    .layer_height      (layer_height),
    .pass_written      (pass_written),
    .pass_issued       (pass_issued),
    .issue_valid       (issue_valid),
    .issue_lane_en     (issue_lane_en),
    .issue_pass_start  (issue_pass_start),
    .issue_first_pass  (issue_first_pass),
    .issue_last_pass   (issue_last_pass),
    .issue_tile_end    (issue_tile_end),
    .issue_frame_start (issue_frame_start),
    .issue_frame_end   (issue_frame_end),
    .issue_address     (issue_address),
    .issue_half        (issue_half),
    .issue_slot_en     (issue_slot_en),
    .issue_row_ok      (issue_row_ok),
    .issue_row         (issue_row),
    .issue_base        (issue_base),
    .issue_column_low  (issue_column_low),
    .issue_column_high (issue_column_high),
    .issue_x0          (issue_x0),
    .issue_dx          (issue_dx),
    .issue_y0          (issue_y0),
    .issue_dy          (issue_dy),
    .issue_z0          (issue_z0),
    .issue_dz          (issue_dz),
    .issue_alpha       (issue_alpha),
    .issue_test        (issue_test),
    .drain_tiles       (drain_tiles),
    .drain_next        (drain_next)
  );

  // layer buffer reads and the aligned window
  bank_reader #(
    .LAYERS_PER_PASS (N)
  ) u_bank_reader (
    .core_clk           (core_clk),
    .stream_rst_n       (stream_rst_n[READER_RESET +: N]),
    .scan_en            (scan_en),
    .issue_valid        (issue_valid[N-1:0]),
    .issue_pass_start   (issue_pass_start),
    .issue_half         (issue_half),
    .issue_slot_en      (issue_slot_en),
    .issue_row_ok       (issue_row_ok),
    .issue_row          (issue_row),
    .issue_base         (issue_base),
    .issue_column_low   (issue_column_low),
    .issue_column_high  (issue_column_high),
    .bank_write_valid   (bank_write_valid),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .bank_write_take    (bank_write_take),
    .window             (window)
  );

  window_trunk #(
    .LAYERS_PER_PASS (N)
  ) u_window_trunk (
    .core_clk         (core_clk),
    .stream_rst_n     (stream_rst_n[TRUNK_RESET +: 3]),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid[N+1]),
    .issue_lane_en    (issue_lane_en),
    .issue_first_pass (issue_first_pass),
    .issue_slot_en    (issue_slot_en),
    .issue_x0         (issue_x0),
    .issue_dx         (issue_dx),
    .issue_y0         (issue_y0),
    .issue_dy         (issue_dy),
    .issue_z0         (issue_z0),
    .issue_dz         (issue_dz),
    .issue_base       (issue_base),
    .issue_alpha      (issue_alpha),
    .issue_test       (issue_test),
    .window           (window),
    .feed_valid       (feed_valid),
    .feed_lane_en     (feed_lane_en),
    .feed_first_pass  (feed_first_pass),
    .feed_slot_en     (feed_slot_en),
    .feed_x0          (feed_x0),
    .feed_dx          (feed_dx),
    .feed_y0          (feed_y0),
    .feed_dy          (feed_dy),
    .feed_z0          (feed_z0),
    .feed_dz          (feed_dz),
    .feed_base        (feed_base),
    .feed_alpha       (feed_alpha),
    .feed_test        (feed_test),
    .feed_texel       (feed_texel)
  );

  // partial composites
  composite_store u_composite_store (
    .core_clk         (core_clk),
    .stream_rst_n     (stream_rst_n[0]),
    .scan_en          (scan_en),
    .issue_valid      (issue_valid[N]),
    .issue_first_pass (issue_first_pass),
    .issue_address    (issue_address),
    .drain_read       (drain_read),
    .drain_address    (drain_address),
    .write_enable     (store_write_enable),
    .write_address    (store_write_address),
    .write_data       (store_write_data),
    .read_data        (store_read_data),
    .feed_comp        (feed_comp)
  );

  // tile column, lane k in tile k
  for (genvar k = 0; k < 8; k++) begin : g_tile
    compositor_tile #(
      .LAYERS_PER_PASS (LAYERS_PER_PASS)
    ) u_tile (
      .core_clk        (core_clk),
      .core_rst_n      (stream_rst_n[0]),
      .lane_id         (3'(k)),
      .feed_valid      (feed_valid[k]),
      .feed_lane_en    (feed_lane_en[k]),
      .feed_first_pass (feed_first_pass[k]),
      .feed_slot_en    (feed_slot_en[k]),
      .feed_x0         (feed_x0[k]),
      .feed_dx         (feed_dx[k]),
      .feed_y0         (feed_y0[k]),
      .feed_dy         (feed_dy[k]),
      .feed_z0         (feed_z0[k]),
      .feed_dz         (feed_dz[k]),
      .feed_base       (feed_base[k]),
      .feed_alpha      (feed_alpha[k]),
      .feed_test       (feed_test[k]),
      .feed_texel      (feed_texel[k]),
      .feed_comp       (feed_comp[k]),
      .result_valid    (result_valid[k]),
      .result_we       (result_we[k]),
      .result_comp     (result_comp[k]),
      .scan_en         (scan_en),
      .scan_in         (scan_in[4*k +: 4]),
      .scan_out        (scan_out[4*k +: 4])
    );

    assign drain_data[k] = store_read_data[k][29:0];
  end

  // write back and output
  collector u_collector (
    .core_clk            (core_clk),
    .stream_rst_n        (stream_rst_n[COLLECTOR_RESET +: 2]),
    .scan_en             (scan_en),
    .issue_valid         (issue_valid[N]),
    .issue_address       (issue_address),
    .issue_tile_end      (issue_tile_end),
    .issue_frame_start   (issue_frame_start),
    .issue_frame_end     (issue_frame_end),
    .result_valid        (result_valid),
    .result_we           (result_we),
    .result_comp         (result_comp),
    .store_write_enable  (store_write_enable),
    .store_write_address (store_write_address),
    .store_write_data    (store_write_data),
    .drain_read          (drain_read),
    .drain_address       (drain_address),
    .drain_data          (drain_data),
    .drain_tiles         (drain_tiles),
    .drain_next          (drain_next),
    .out_valid           (out_valid),
    .out_data            (out_data),
    .out_ready           (out_ready)
  );

  // the top's own chains are stitched in the layout
  assign scan_out[39:32] = '0;

endmodule
