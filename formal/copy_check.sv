module copy_check #(
  parameter int WIDTH = 1,
  parameter int COPIES = 2
) (
  input  logic                         clock,
  input  logic [WIDTH-1:0]             original,
  input  logic [COPIES-1:0][WIDTH-1:0] copies
);

  // from any start state, the copies agree once their clock has risen
  logic clocked = 1'b0;

  always_ff @(posedge clock) begin
    clocked <= 1'b1;
  end

  settled_copy_check #(.WIDTH(WIDTH), .COPIES(COPIES)) u_agree (
    .settled  (clocked),
    .original (original),
    .copies   (copies)
  );

endmodule

// copies that agree while settled is high; a job whose copies take their
// value from other copies raises settled one clock later for each stage
module settled_copy_check #(
  parameter int WIDTH = 1,
  parameter int COPIES = 2
) (
  input  logic                         settled,
  input  logic [WIDTH-1:0]             original,
  input  logic [COPIES-1:0][WIDTH-1:0] copies
);

  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_comb begin
      if (settled) begin
        copy_agrees: assert (copies[c] == original);
      end
    end
  end

endmodule
