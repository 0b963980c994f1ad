module bfly_multiplier #(
  parameter int PRODUCT_BITS = 30
) (
  input  logic signed [15:0]             multiplicand,
  input  logic signed [13:0]             multiplier,
  output logic signed [PRODUCT_BITS-1:0] product
);

  assign product = PRODUCT_BITS'(multiplicand) * PRODUCT_BITS'(multiplier);

endmodule
