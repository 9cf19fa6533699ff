`timescale 1ns/10ps

// a flop reads its data through a kept wire: when flops read each other's outputs directly,
// the time to schedule them grows faster than the square of the chain length
module altos_dff (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d,
  input  logic xcr
);
  logic held /*verilator public_flat_rd*/;

  assign held = d;
  always @(posedge clk) q <= held;
endmodule

// its output matters only on a clock edge from x, which two states never have
module altos_dff_err (
  output logic q,
  input  logic clk,
  input  logic d
);
  assign q = 1'b0;
endmodule

module altos_latch (
  output logic q,
  input  logic v,
  input  logic clk,
  input  logic d
);
  always_latch if (clk) q = d;
endmodule
