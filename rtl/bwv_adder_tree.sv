// Sum of the four aligned layer products, carry-save at stage 6 and resolved at stage 7.
module bwv_adder_tree (
  input  logic        clk,
  input  logic [31:0] aligned_0,
  input  logic [31:0] aligned_1,
  input  logic [31:0] aligned_2,
  input  logic [31:0] aligned_3,
  output logic [33:0] layer_sum
);

  // FOUR TO TWO COMPRESSION
  logic [33:0] wide_0;
  logic [33:0] wide_1;
  logic [33:0] wide_2;
  logic [33:0] wide_3;
  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] second_sum;
  logic [33:0] second_carry;

  assign wide_0 = {{2{aligned_0[31]}}, aligned_0};
  assign wide_1 = {{2{aligned_1[31]}}, aligned_1};
  assign wide_2 = {{2{aligned_2[31]}}, aligned_2};
  assign wide_3 = {{2{aligned_3[31]}}, aligned_3};

  assign first_sum = wide_0 ^ wide_1 ^ wide_2;
  assign first_carry = ((wide_0 & wide_1) | (wide_0 & wide_2) | (wide_1 & wide_2)) << 1;
  assign second_sum = first_sum ^ first_carry ^ wide_3;
  assign second_carry = ((first_sum & first_carry) | (first_sum & wide_3) | (first_carry & wide_3)) << 1;

  // STAGE 6
  // Bits 33 and 32 of the sum word are equal, so bit 33 is not stored.
  logic [32:0] saved_sum;
  logic [33:0] saved_carry;

  always_ff @(posedge clk) begin
    saved_sum <= second_sum[32:0];
    saved_carry <= second_carry;
  end

  // STAGE 7
  always_ff @(posedge clk) begin
    layer_sum <= {saved_sum[32], saved_sum} + saved_carry;
  end

endmodule
