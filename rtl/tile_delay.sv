module tile_delay #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] delayed
);

  logic [STAGES-1:0][WIDTH-1:0] stage_q;

  always_ff @(posedge clock) begin
    stage_q[0] <= data;
    for (int s = 1; s < STAGES; s++) begin
      stage_q[s] <= stage_q[s-1];
    end
  end

  assign delayed = stage_q[STAGES-1];

endmodule
