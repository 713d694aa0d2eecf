// Block exponent alignment of one layer product.
module bwv_exponent_align (
  input  logic signed [16:0] product_i,
  input  logic signed [16:0] product_q,
  input  logic [3:0]         exponent,
  input  logic               layer_use,
  output logic signed [31:0] aligned_i,
  output logic signed [31:0] aligned_q
);

  logic signed [31:0] wide_i;
  logic signed [31:0] wide_q;

  assign wide_i = 32'(product_i);
  assign wide_q = 32'(product_q);

  assign aligned_i = layer_use ? wide_i <<< exponent : '0;
  assign aligned_q = layer_use ? wide_q <<< exponent : '0;

endmodule
