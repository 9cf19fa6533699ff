module sync_2ff #(
  parameter WIDTH = 1
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage;

  always_ff @(posedge clock) begin
    stage <= data_in;
    data_out <= stage;
  end

endmodule
