module tile_lerp (
  input  logic [7:0] first,
  input  logic [7:0] second,
  input  logic [4:0] weight,
  output logic [7:0] result
);

  logic [4:0][7:0] pick;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]     sum;
  /* verilator lint_on UNUSEDSIGNAL */

  // a*(32-w) + b*w is the sum over weight bits of b or a, plus one more a,
  // which leaves six rows and no multiplier
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      pick[i] = weight[i] ? second : first;
    end
  end

  assign sum = {5'd0, first}
             + 13'd16
             + {5'd0, pick[0]}
             + {4'd0, pick[1], 1'd0}
             + {3'd0, pick[2], 2'd0}
             + {2'd0, pick[3], 3'd0}
             + {1'd0, pick[4], 4'd0};

  assign result = sum[12:5];

endmodule
