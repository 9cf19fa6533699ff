module reset_control #(
  parameter int STREAM_RESETS = 1
) (
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     fabric_clk,
  input  logic                     fabric_rst_n,
  output logic [STREAM_RESETS-1:0] stream_rst_n,
  output logic                     fabric_stream_rst_n,
  output logic                     fabric_input_open
);

  logic core_local_n;
  logic core_local;
  logic core_request;
  logic core_acknowledge;
  logic core_hold;
  logic fabric_request_in_core;

  logic fabric_local_n;
  logic fabric_local;
  logic fabric_request;
  logic fabric_acknowledge;
  logic fabric_hold;
  logic fabric_open;
  logic core_request_in_fabric;
  logic core_open_in_fabric;

  // raw resets
  sync_2ff u_core_raw (
    .clock    (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_local_n)
  );

  sync_2ff u_fabric_raw (
    .clock    (fabric_clk),
    .data_in  (fabric_rst_n),
    .data_out (fabric_local_n)
  );

  assign core_local = !core_local_n;
  assign fabric_local = !fabric_local_n;

  // requests to the other domain
  sync_2ff u_core_request (
    .clock    (fabric_clk),
    .data_in  (core_request),
    .data_out (core_request_in_fabric)
  );

  sync_2ff u_fabric_request (
    .clock    (core_clk),
    .data_in  (fabric_request),
    .data_out (fabric_request_in_core)
  );

  // acknowledges back
  sync_2ff u_core_acknowledge (
    .clock    (core_clk),
    .data_in  (core_request_in_fabric),
    .data_out (core_acknowledge)
  );

  sync_2ff u_fabric_acknowledge (
    .clock    (fabric_clk),
    .data_in  (fabric_request_in_core),
    .data_out (fabric_acknowledge)
  );

  // core stream state for the input port
  sync_2ff u_core_open (
    .clock    (fabric_clk),
    .data_in  (stream_rst_n[0]),
    .data_out (core_open_in_fabric)
  );

  // hold each request until the other domain echoes it, because a reset
  // shorter than the other clock period could otherwise be missed
  always_ff @(posedge core_clk) begin
    core_request <= core_local || (core_request && !core_acknowledge);
  end

  always_ff @(posedge fabric_clk) begin
    fabric_request <= fabric_local || (fabric_request && !fabric_acknowledge);
  end

  // core stream reset. The last stage has a copy for each group of about 30
  // loads in the units, and every copy takes the same hold term.
  assign core_hold = core_local || core_request || core_acknowledge || fabric_request_in_core;

  for (genvar c = 0; c < STREAM_RESETS; c++) begin : g_stream_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      stream_rst_n[c] <= !core_hold;
    end
  end

  // fabric stream reset, one cycle behind the input opening because
  // in_ready takes one more register and must change on the same edge
  assign fabric_hold = fabric_local || fabric_request || fabric_acknowledge || core_request_in_fabric;

  always_ff @(posedge fabric_clk) begin
    fabric_open <= !fabric_hold;
    fabric_input_open <= !fabric_hold && core_open_in_fabric;
    fabric_stream_rst_n <= fabric_open;
  end

endmodule
