module tile_product (
  input  logic       bit_value,
  input  logic [7:0] transparency,
  output logic [7:0] product
);

  assign product = bit_value ? transparency : 8'd0;

endmodule
