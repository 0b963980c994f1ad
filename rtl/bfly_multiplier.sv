// Signed multiplier for radix-4 Booth digits that arrive already encoded from
// registers. The rows and an addend go through a carry-save tree of 3:2
// compressors, and the product leaves as a sum and a carry vector whose total,
// modulo 2^PRODUCT_BITS, is multiplicand * multiplier + addend. The final
// add is left to the next stage.
module bfly_multiplier #(
  parameter int PRODUCT_BITS = 30,
  parameter int DIGITS       = 7
) (
  input  logic signed [15:0]       multiplicand,
  input  logic [DIGITS-1:0]        digit_neg,
  input  logic [DIGITS-1:0]        digit_one,
  input  logic [DIGITS-1:0]        digit_two,
  input  logic [PRODUCT_BITS-1:0]  addend,
  output logic [PRODUCT_BITS-1:0]  product_sum,
  output logic [PRODUCT_BITS-1:0]  product_carry
);

  localparam int W = PRODUCT_BITS;
  localparam int ROWS = DIGITS + 2;

  function automatic logic [W-1:0] csa_sum(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [W-1:0] csa_carry(input logic [W-1:0] a, input logic [W-1:0] b, input logic [W-1:0] c);
    return W'({(a & b) | (a & c) | (b & c), 1'b0});
  endfunction

  // Partial products; a negative digit inverts its row and adds one in the
  // correction row
  logic [W-1:0] single;
  logic [W-1:0] double;
  logic [W-1:0] row [ROWS];

  assign single = W'(multiplicand);
  assign double = single << 1;

  always_comb begin
    row[DIGITS] = '0;
    row[DIGITS+1] = addend;
    for (int j = 0; j < DIGITS; j++) begin
      row[j] = ((single & {W{digit_one[j]}}) | (double & {W{digit_two[j]}})) ^ {W{digit_neg[j]}};
      row[j] = row[j] << (2 * j);
      row[DIGITS] = row[DIGITS] | (W'(digit_neg[j]) << (2 * j));
    end
  end

  // Carry-save tree
  if (ROWS == 9) begin : g_tree9
    logic [W-1:0] sum_1 [3];
    logic [W-1:0] carry_1 [3];
    logic [W-1:0] sum_2 [2];
    logic [W-1:0] carry_2 [2];
    logic [W-1:0] sum_3;
    logic [W-1:0] carry_3;

    for (genvar g = 0; g < 3; g++) begin : g_level1
      assign sum_1[g] = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
      assign carry_1[g] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end

    assign sum_2[0] = csa_sum(sum_1[0], carry_1[0], sum_1[1]);
    assign carry_2[0] = csa_carry(sum_1[0], carry_1[0], sum_1[1]);
    assign sum_2[1] = csa_sum(carry_1[1], sum_1[2], carry_1[2]);
    assign carry_2[1] = csa_carry(carry_1[1], sum_1[2], carry_1[2]);
    assign sum_3 = csa_sum(sum_2[0], carry_2[0], sum_2[1]);
    assign carry_3 = csa_carry(sum_2[0], carry_2[0], sum_2[1]);
    assign product_sum = csa_sum(sum_3, carry_3, carry_2[1]);
    assign product_carry = csa_carry(sum_3, carry_3, carry_2[1]);
  end
  else if (ROWS == 7) begin : g_tree7
    logic [W-1:0] sum_1 [2];
    logic [W-1:0] carry_1 [2];
    logic [W-1:0] sum_2;
    logic [W-1:0] carry_2;
    logic [W-1:0] sum_3;
    logic [W-1:0] carry_3;

    for (genvar g = 0; g < 2; g++) begin : g_level1
      assign sum_1[g] = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
      assign carry_1[g] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end

    assign sum_2 = csa_sum(sum_1[0], carry_1[0], sum_1[1]);
    assign carry_2 = csa_carry(sum_1[0], carry_1[0], sum_1[1]);
    assign sum_3 = csa_sum(sum_2, carry_2, carry_1[1]);
    assign carry_3 = csa_carry(sum_2, carry_2, carry_1[1]);
    assign product_sum = csa_sum(sum_3, carry_3, row[6]);
    assign product_carry = csa_carry(sum_3, carry_3, row[6]);
  end

endmodule
