module tile_round (
  input  logic [15:0] product,
  output logic [7:0]  result
);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] fold;
  /* verilator lint_on UNUSEDSIGNAL */

  // with the constant already added, div255 ends in one carry
  assign fold = {1'b0, product[7:0]} + {1'b0, product[15:8]};
  assign result = product[15:8] + {7'd0, fold[8]};

endmodule
